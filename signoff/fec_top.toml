include = "signoff/fec_top.limits.toml"
design = "designs/fec_top.json"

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

# The supplies are fed where the chip grid reaches the block. The feed points come with the power grid.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = []
sources.VSS = []
