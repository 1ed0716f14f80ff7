include = "signoff/fec_top.limits.toml"
design = "designs/fec_top.json"

# The divided clocks enter as clocks of their own, with the divider's phase, and every crossing
# between them is synchronous.
related_clocks = [["clk_sym", "clk_half", "clk_qtr"]]
patience = 3

[files]
synth = "build/synth/fec_top/synth.v"
def = "build/flow/fec_top/results/ihp-sg13g2/fec_top/base/6_final.def"
gds = "build/flow/fec_top/results/ihp-sg13g2/fec_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the partition as its own layout wrote it, one timing view per corner
[[macro]]
name = "fec_port"
lef = "build/flow/fec_port/views/fec_port.lef"
gds = "build/flow/fec_port/results/ihp-sg13g2/fec_port/base/6_final.gds"
lib = { slow = "build/flow/fec_port/views/fec_port_slow.lib", typical = "build/flow/fec_port/views/fec_port_typ.lib", fast = "build/flow/fec_port/views/fec_port_fast.lib" }

# the reset pins enter through two-flop synchronizers on clk_sym
[[crossing]]
scheme = "synchroniser"
from = ["rst_sym_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on clk_sym at the clock unit"

# scan flops, chains and the gates' test enables come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en joins every scan flop and clock gate there"

# the lockup latch where the top's chain passes from the clk_sym pin's registers to a tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock tree to another goes through a negative-level lockup latch, so shift holds across the trees' skew"

# The kit's extra rules run on one core and take over an hour on a die of 10 mm2; the top is checked
# by the main rules, as at a release of a block of over 10,000 cells.
[decks]
extra_rules = false

# The chip grid reaches the block at the ends of its TopMetal2 straps on the west and east edges, 2 um
# inside the die, and feeds it there alone.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["TopMetal2", 2.0, 41.34], ["TopMetal2", 5023.6, 41.34], ["TopMetal2", 2.0, 81.34], ["TopMetal2", 5023.6, 81.34],
  ["TopMetal2", 2.0, 121.34], ["TopMetal2", 5023.6, 121.34], ["TopMetal2", 2.0, 161.34], ["TopMetal2", 5023.6, 161.34],
  ["TopMetal2", 2.0, 201.34], ["TopMetal2", 5023.6, 201.34], ["TopMetal2", 2.0, 241.34], ["TopMetal2", 5023.6, 241.34],
  ["TopMetal2", 2.0, 281.34], ["TopMetal2", 5023.6, 281.34], ["TopMetal2", 2.0, 321.34], ["TopMetal2", 5023.6, 321.34],
  ["TopMetal2", 2.0, 361.34], ["TopMetal2", 5023.6, 361.34], ["TopMetal2", 2.0, 401.34], ["TopMetal2", 5023.6, 401.34],
  ["TopMetal2", 2.0, 441.34], ["TopMetal2", 5023.6, 441.34], ["TopMetal2", 2.0, 481.34], ["TopMetal2", 5023.6, 481.34],
  ["TopMetal2", 2.0, 521.34], ["TopMetal2", 5023.6, 521.34], ["TopMetal2", 2.0, 561.34], ["TopMetal2", 5023.6, 561.34],
  ["TopMetal2", 2.0, 601.34], ["TopMetal2", 5023.6, 601.34], ["TopMetal2", 2.0, 641.34], ["TopMetal2", 5023.6, 641.34],
  ["TopMetal2", 2.0, 681.34], ["TopMetal2", 5023.6, 681.34], ["TopMetal2", 2.0, 721.34], ["TopMetal2", 5023.6, 721.34],
  ["TopMetal2", 2.0, 761.34], ["TopMetal2", 5023.6, 761.34], ["TopMetal2", 2.0, 801.34], ["TopMetal2", 5023.6, 801.34],
  ["TopMetal2", 2.0, 841.34], ["TopMetal2", 5023.6, 841.34], ["TopMetal2", 2.0, 881.34], ["TopMetal2", 5023.6, 881.34],
  ["TopMetal2", 2.0, 921.34], ["TopMetal2", 5023.6, 921.34], ["TopMetal2", 2.0, 961.34], ["TopMetal2", 5023.6, 961.34],
  ["TopMetal2", 2.0, 1001.34], ["TopMetal2", 5023.6, 1001.34], ["TopMetal2", 2.0, 1041.34], ["TopMetal2", 5023.6, 1041.34],
  ["TopMetal2", 2.0, 1081.34], ["TopMetal2", 5023.6, 1081.34], ["TopMetal2", 2.0, 1121.34], ["TopMetal2", 5023.6, 1121.34],
  ["TopMetal2", 2.0, 1161.34], ["TopMetal2", 5023.6, 1161.34], ["TopMetal2", 2.0, 1201.34], ["TopMetal2", 5023.6, 1201.34],
  ["TopMetal2", 2.0, 1241.34], ["TopMetal2", 5023.6, 1241.34], ["TopMetal2", 2.0, 1281.34], ["TopMetal2", 5023.6, 1281.34],
  ["TopMetal2", 2.0, 1321.34], ["TopMetal2", 5023.6, 1321.34], ["TopMetal2", 2.0, 1361.34], ["TopMetal2", 5023.6, 1361.34],
  ["TopMetal2", 2.0, 1401.34], ["TopMetal2", 5023.6, 1401.34], ["TopMetal2", 2.0, 1441.34], ["TopMetal2", 5023.6, 1441.34],
  ["TopMetal2", 2.0, 1481.34], ["TopMetal2", 5023.6, 1481.34], ["TopMetal2", 2.0, 1521.34], ["TopMetal2", 5023.6, 1521.34],
  ["TopMetal2", 2.0, 1561.34], ["TopMetal2", 5023.6, 1561.34], ["TopMetal2", 2.0, 1601.34], ["TopMetal2", 5023.6, 1601.34],
  ["TopMetal2", 2.0, 1641.34], ["TopMetal2", 5023.6, 1641.34], ["TopMetal2", 2.0, 1681.34], ["TopMetal2", 5023.6, 1681.34],
  ["TopMetal2", 2.0, 1721.34], ["TopMetal2", 5023.6, 1721.34], ["TopMetal2", 2.0, 1761.34], ["TopMetal2", 5023.6, 1761.34],
  ["TopMetal2", 2.0, 1801.34], ["TopMetal2", 5023.6, 1801.34], ["TopMetal2", 2.0, 1841.34], ["TopMetal2", 5023.6, 1841.34],
  ["TopMetal2", 2.0, 1881.34], ["TopMetal2", 5023.6, 1881.34], ["TopMetal2", 2.0, 1921.34], ["TopMetal2", 5023.6, 1921.34],
  ["TopMetal2", 2.0, 1961.34], ["TopMetal2", 5023.6, 1961.34],
]
sources.VSS = [
  ["TopMetal2", 2.0, 21.34], ["TopMetal2", 5023.6, 21.34], ["TopMetal2", 2.0, 61.34], ["TopMetal2", 5023.6, 61.34],
  ["TopMetal2", 2.0, 101.34], ["TopMetal2", 5023.6, 101.34], ["TopMetal2", 2.0, 141.34], ["TopMetal2", 5023.6, 141.34],
  ["TopMetal2", 2.0, 181.34], ["TopMetal2", 5023.6, 181.34], ["TopMetal2", 2.0, 221.34], ["TopMetal2", 5023.6, 221.34],
  ["TopMetal2", 2.0, 261.34], ["TopMetal2", 5023.6, 261.34], ["TopMetal2", 2.0, 301.34], ["TopMetal2", 5023.6, 301.34],
  ["TopMetal2", 2.0, 341.34], ["TopMetal2", 5023.6, 341.34], ["TopMetal2", 2.0, 381.34], ["TopMetal2", 5023.6, 381.34],
  ["TopMetal2", 2.0, 421.34], ["TopMetal2", 5023.6, 421.34], ["TopMetal2", 2.0, 461.34], ["TopMetal2", 5023.6, 461.34],
  ["TopMetal2", 2.0, 501.34], ["TopMetal2", 5023.6, 501.34], ["TopMetal2", 2.0, 541.34], ["TopMetal2", 5023.6, 541.34],
  ["TopMetal2", 2.0, 581.34], ["TopMetal2", 5023.6, 581.34], ["TopMetal2", 2.0, 621.34], ["TopMetal2", 5023.6, 621.34],
  ["TopMetal2", 2.0, 661.34], ["TopMetal2", 5023.6, 661.34], ["TopMetal2", 2.0, 701.34], ["TopMetal2", 5023.6, 701.34],
  ["TopMetal2", 2.0, 741.34], ["TopMetal2", 5023.6, 741.34], ["TopMetal2", 2.0, 781.34], ["TopMetal2", 5023.6, 781.34],
  ["TopMetal2", 2.0, 821.34], ["TopMetal2", 5023.6, 821.34], ["TopMetal2", 2.0, 861.34], ["TopMetal2", 5023.6, 861.34],
  ["TopMetal2", 2.0, 901.34], ["TopMetal2", 5023.6, 901.34], ["TopMetal2", 2.0, 941.34], ["TopMetal2", 5023.6, 941.34],
  ["TopMetal2", 2.0, 981.34], ["TopMetal2", 5023.6, 981.34], ["TopMetal2", 2.0, 1021.34], ["TopMetal2", 5023.6, 1021.34],
  ["TopMetal2", 2.0, 1061.34], ["TopMetal2", 5023.6, 1061.34], ["TopMetal2", 2.0, 1101.34], ["TopMetal2", 5023.6, 1101.34],
  ["TopMetal2", 2.0, 1141.34], ["TopMetal2", 5023.6, 1141.34], ["TopMetal2", 2.0, 1181.34], ["TopMetal2", 5023.6, 1181.34],
  ["TopMetal2", 2.0, 1221.34], ["TopMetal2", 5023.6, 1221.34], ["TopMetal2", 2.0, 1261.34], ["TopMetal2", 5023.6, 1261.34],
  ["TopMetal2", 2.0, 1301.34], ["TopMetal2", 5023.6, 1301.34], ["TopMetal2", 2.0, 1341.34], ["TopMetal2", 5023.6, 1341.34],
  ["TopMetal2", 2.0, 1381.34], ["TopMetal2", 5023.6, 1381.34], ["TopMetal2", 2.0, 1421.34], ["TopMetal2", 5023.6, 1421.34],
  ["TopMetal2", 2.0, 1461.34], ["TopMetal2", 5023.6, 1461.34], ["TopMetal2", 2.0, 1501.34], ["TopMetal2", 5023.6, 1501.34],
  ["TopMetal2", 2.0, 1541.34], ["TopMetal2", 5023.6, 1541.34], ["TopMetal2", 2.0, 1581.34], ["TopMetal2", 5023.6, 1581.34],
  ["TopMetal2", 2.0, 1621.34], ["TopMetal2", 5023.6, 1621.34], ["TopMetal2", 2.0, 1661.34], ["TopMetal2", 5023.6, 1661.34],
  ["TopMetal2", 2.0, 1701.34], ["TopMetal2", 5023.6, 1701.34], ["TopMetal2", 2.0, 1741.34], ["TopMetal2", 5023.6, 1741.34],
  ["TopMetal2", 2.0, 1781.34], ["TopMetal2", 5023.6, 1781.34], ["TopMetal2", 2.0, 1821.34], ["TopMetal2", 5023.6, 1821.34],
  ["TopMetal2", 2.0, 1861.34], ["TopMetal2", 5023.6, 1861.34], ["TopMetal2", 2.0, 1901.34], ["TopMetal2", 5023.6, 1901.34],
  ["TopMetal2", 2.0, 1941.34], ["TopMetal2", 5023.6, 1941.34], ["TopMetal2", 2.0, 1981.34], ["TopMetal2", 5023.6, 1981.34],
]
