# fec_top: the FEC layer's top level with four fec_port partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

# forwarded clk_half, for the bridge
[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.3429]
optional = true

[[timing.clock]]
name = ["clk_qtr", "phy*_tx_clk"]
modes = ["func"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.6857]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PHY receive, on clk_sym
[[timing.port]]
name = ["phy*_rx_symbol", "phy*_rx_erasure", "phy*_rx_frame"]
modes = ["func"]
input_ns = [0.0, 2.3]

# PHY uplink, on the forwarded clk_qtr
[[timing.port]]
name = ["phy*_tx_symbol", "phy*_tx_frame"]
modes = ["func"]
output_ns = [0.0, 9.1]
against = "pin"

# host streams, on clk_half
[[timing.port]]
name = ["m_axis_*", "s_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

# test and other ports
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_decoded_symbols_per_cycle"
min = 1.0
