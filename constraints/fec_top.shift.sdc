# clocks
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

# The divider and its reset synchronizer stay on the clk_sym pin while the muxes pass clk_scan, so
# clk_sym is declared at the scan period to keep those registers clocked.
create_clock -name clk_sym -period 40.0 [get_ports clk_sym]

# forwarded clocks
create_generated_clock -name host_clk -source [get_pins u_clock_reset.u_half_mux.u_cell/X] -master_clock clk_scan \
  -divide_by 1 -combinational [get_ports host_clk]
foreach port {0 1 2 3} {
  create_generated_clock -name phy${port}_tx_clk -source [get_pins u_port${port}/clk_qtr] -master_clock clk_scan \
    -divide_by 1 -combinational [get_ports phy${port}_tx_clk]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift, so the clock muxes pass clk_scan
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# every data port at 30% of the scan period
set data_inputs [get_ports {scan_in[*] phy*_rx_* s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*] s_axis_tvalid m_axis_tready}]
set_input_delay {*}[at_mean_arrival clk_scan] -max 12.0 $data_inputs
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 $data_inputs
set data_outputs [get_ports {scan_out[*] phy*_tx_symbol[*] phy*_tx_frame m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tdest[*] m_axis_tuser[*] m_axis_tvalid s_axis_tready}]
set_output_delay {*}[at_mean_arrival clk_scan] -max 12.0 $data_outputs
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 $data_outputs

# In shift the reset synchronizers are bypassed and the pins reach every asynchronous clear. Release is
# bounded to half a clk_scan period, and the pins are held steady while the chains shift.
set reset_inputs [get_ports {rst_sym_n rst_half_n rst_qtr_n}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# data edges
# The partitions are closed with a buffer's edge at their inputs, and the SRAM pins allow 0.6 ns, so
# no net of the top is slower than that.
set_max_transition 0.6 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
