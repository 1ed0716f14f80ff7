module block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire loaded;
 sg13g2_buf_1 buffer (.A(data_in), .X(loaded));
 sg13g2_dfrbpq_1 capture (.CLK(clk), .D(loaded), .RESET_B(1'b1), .Q(data_out));
endmodule

module flat_case (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire launch_q;
 sg13g2_dfrbpq_1 launch (.CLK(clk), .D(data_in), .RESET_B(1'b1), .Q(launch_q));
 block u_block (.clk(clk), .data_in(launch_q), .data_out(data_out));
endmodule
