create_clock -name clk_sym -period 5.714 [get_ports clk]
