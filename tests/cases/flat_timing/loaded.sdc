create_clock -name clk_sym -period 5.714 [get_ports clk]
set_input_delay -clock clk_sym 0 [get_ports data_in]
set_output_delay -clock clk_sym 0 [get_ports data_out]
