module host_case (clk_sym, clk_half, clk_qtr, rst_n, s_axis_tvalid, m_axis_tvalid, host_clk);
 input clk_sym;
 input clk_half;
 input clk_qtr;
 input rst_n;
 input s_axis_tvalid;
 output m_axis_tvalid;
 output host_clk;
 wire half_q;
 wire sym_q;
 wire qtr_q;
 wire return_q;
 sg13g2_dfrbpq_1 stream_in (.CLK(clk_half), .D(s_axis_tvalid), .RESET_B(rst_n), .Q(half_q));
 sg13g2_dfrbpq_1 sym_stage (.CLK(clk_sym), .D(half_q), .RESET_B(rst_n), .Q(sym_q));
 sg13g2_dfrbpq_1 stream_out (.CLK(clk_half), .D(sym_q), .RESET_B(rst_n), .Q(m_axis_tvalid));
 sg13g2_dfrbpq_1 qtr_stage (.CLK(clk_qtr), .D(sym_q), .RESET_B(rst_n), .Q(qtr_q));
 sg13g2_dfrbpq_1 sym_return (.CLK(clk_sym), .D(qtr_q), .RESET_B(rst_n), .Q(return_q));
 sg13g2_buf_1 host_buffer (.A(clk_half), .X(host_clk));
endmodule
