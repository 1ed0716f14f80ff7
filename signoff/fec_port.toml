include = ["signoff/fec_port.limits.toml", "signoff/fec_port.power.toml"]
design = "designs/fec_port.json"

# The divided clocks enter as clocks of their own, with the divider's phase, and every crossing
# between them is synchronous.
related_clocks = [["clk_sym", "clk_half", "clk_qtr"]]

[files]
synth = "build/synth/fec_port/synth.v"
def = "build/flow/fec_port/results/ihp-sg13g2/fec_port/base/6_final.def"
gds = "build/flow/fec_port/results/ihp-sg13g2/fec_port/base/6_final.gds"

# Supplies enter where the top's TopMetal2 straps of the same net cross the TopMetal1 pins, so the
# partition is fed as the top feeds it. The points stand in the generated fec_port.power.toml.

[[mode]]
name = "func"
sdc = ["constraints/fec_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# port budgets, from the top's
[[timing.port]]
name = ["phy_rx_symbol", "phy_rx_erasure", "phy_rx_frame"]
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = ["phy_tx_symbol", "phy_tx_frame"]
modes = ["func"]
output_ns = [-0.1, 9.2]
against = "pin"

[[timing.port]]
name = ["div_phase", "rst_*"]
modes = ["func"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["dn_*", "stat_*", "up_*", "cfg_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan flops, chains and the gates' test enables come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en joins every scan flop and clock gate there"

# lockup latches where a stitched chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock tree to another goes through a negative-level lockup latch, so shift holds across the trees' skew"

# the partition's port list keeps scan_mode for the integrator, but its clock muxes and reset
# bypasses sit in the top
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the clock muxes and the reset synchronizer bypass that scan_mode drives are in the top's clock unit; inside the partition the chains and clock gates take scan_en alone"
