module sg13g2_dlygate4sd1_1 (X, A);
  output X;
  input A;

  assign X = A;
endmodule
