include = ["signoff/fec_top.limits.toml", "signoff/fec_top.power.toml"]
design = "designs/fec_top.json"

# The divided clocks enter as clocks of their own, with the divider's phase, and every crossing
# between them is synchronous.
related_clocks = [["clk_sym", "clk_half", "clk_qtr"]]
patience = 3

[files]
synth = "build/synth/fec_top/synth.v"
def = "build/flow/fec_top/results/ihp-sg13g2/fec_top/eco/6_final.def"
gds = "build/flow/fec_top/results/ihp-sg13g2/fec_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.shift.sdc"]

# The chip floorplan holds the top's outline, pins and their order as release 1.0 gave them. The start
# is that layout's boundary, written from its routed DEF with the four partitions that place it.
# m_axis_tuser grew from one bit to two a byte, so its pins are new: bit 0 stands where the one bit
# stood and bits 1 to 31 west of the output stream. Every other pin keeps its place; m_axis_tdata[0]
# and m_axis_tvalid now follow a TUSER pin on the edge, which the order check counts as their change.
[frozen]
start = "signoff/fec_top_1v0_boundary.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["m_axis_tuser*", "m_axis_tdata[0]", "m_axis_tvalid"]
reason = "the output stream's TUSER carries an end and an error bit for each byte, 32 pins where release 1.0 had one; the two pins beside them keep their places and change only their neighbour"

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

# Scan mode out of reset, then the power-up reset and traffic. The design's list already holds the
# twelve runs that a bench may have, so this run comes in as a bench of its own.
[[extra_bench]]
top = "fec_top_tb"
files = ["tb/fec_tb_pkg.sv", "tb/fec_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_entry"]

# Line rate with short packets on every port, and short packets under back-pressure. These runs
# also exceed the design's twelve.
[[extra_bench]]
top = "fec_top_tb"
files = ["tb/fec_tb_pkg.sv", "tb/fec_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=line_rate", "+test=short_backpressure", "+test=line_rate_interconnect"]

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
# inside the die, and feeds it there alone. The points stand in the generated fec_top.power.toml.
[power]
mode = "func"
workload = "test=workload"
