module clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // stands in for the divider's clock-to-output delay on the clk_sym branch
  sg13g2_dlygate4sd1_1 u_cell (
    .A(clk_in),
    .X(clk_out)
  );

endmodule
