# clocks
# In shift the top drives clk_scan onto all three clock pins, so one clock stands on the three ports.
create_clock -name clk_scan -period 40.0 [get_ports {clk_sym clk_half clk_qtr}]
create_generated_clock -name phy_tx_clk -source [get_ports clk_qtr] -master_clock clk_scan -divide_by 1 -combinational \
  [get_ports phy_tx_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# The top drives every data pin from an sg13g2_buf_4 of its own beside the pin and loads every output
# with one such buffer, so these are the budgets that the top keeps at each pin.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
set_input_delay {*}[at_mean_arrival clk_scan] -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_scan] -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports {scan_out[*]}]

# functional ports
set functional_inputs [get_ports {phy_rx_* div_phase[*] up_data[*] up_keep[*] up_last up_valid cfg_*}]
set_input_delay {*}[at_mean_arrival clk_scan] -max 12.0 $functional_inputs
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 $functional_inputs
set functional_outputs [get_ports {dn_* stat_* up_ready phy_tx_symbol[*] phy_tx_frame}]
set_output_delay {*}[at_mean_arrival clk_scan] -max 12.0 $functional_outputs
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 $functional_outputs

# In shift the top's reset synchronizers are bypassed and these pins follow the top's reset pins, so they
# are asynchronous here. Release is bounded to half a clk_scan period, and the pins are held steady while
# the chains shift.
set reset_inputs [get_ports {rst_sym_n rst_half_n rst_qtr_n}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# data edges
set_max_transition 0.6 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
