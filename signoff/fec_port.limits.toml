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

# Outline at the specification's 53% utilization, counted as cells and macros over the core of the
# routed partition: 995,755 um2 at the RTL freeze, so a core of about 1.88 mm2 and, with core margins
# of about 10 um, a die of about 1.94 mm2. The bounds hold the routed figure between 52% and 54%.
[[goal]]
figure = "die_area_um2"
min = 1900000
max = 1980000
