s/^\(set_multicycle_path .* -from \[get_clocks clk_half\] -to \).*$/\1[get_clocks clk_sym]/
s/^\(set_multicycle_path .* -from \[get_clocks clk_qtr\] -to \).*$/\1[get_clocks clk_half]/
