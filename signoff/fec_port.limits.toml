# fec_port: one link partition of the FEC layer, hardened and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.1715]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.3429]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.6857]

# forwarded clk_qtr, where the partition creates it
[[timing.clock]]
name = "phy*_tx_clk"
modes = ["func"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.6857]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
