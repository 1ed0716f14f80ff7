create_clock -name clk_sym -period 5.714 [get_ports clk_sym]
create_clock -name clk_half -period 11.428 -waveform {0 5.714} [get_ports clk_half]
create_clock -name clk_qtr -period 22.856 -waveform {0 11.428} [get_ports clk_qtr]
create_generated_clock -name host_clk -source [get_ports clk_half] -master_clock clk_half -divide_by 1 -combinational \
  [get_ports host_clk]
set_input_delay -clock clk_half 0 [get_ports {rst_n s_axis_tvalid}]
set_output_delay -clock clk_half 0 [get_ports m_axis_tvalid]
