# data edges
# The partitions were closed with sg13g2_buf_4 edges at their inputs, and the SRAM pins allow
# 0.6 ns, so no net of the top is left slower than that.
set_max_transition 0.6 [current_design]
