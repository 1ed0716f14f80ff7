module fec_top_phase_ahead;

  initial fec_top_tb.phase_ahead_bound = 1;

  // The copies of the phase register start out of step with the divider, and each partition then
  // meets the reset at an alignment of its own copy.
  always @(negedge fec_top_tb.rst_sym_n) begin
    $display("reset pins fall in divider phase %0d, phase copies of ports 0 to 3 and the top in %0d %0d %0d %0d %0d",
      fec_top_tb.dut.u_clock_reset.divider, fec_top_tb.dut.u_clock_reset.phase[0], fec_top_tb.dut.u_clock_reset.phase[1],
      fec_top_tb.dut.u_clock_reset.phase[2], fec_top_tb.dut.u_clock_reset.phase[3], fec_top_tb.dut.u_clock_reset.phase[4]);
  end

  // each copy's phase register plus one, so that no force feeds back into its own source
  always @(posedge fec_top_tb.phase_ahead) begin
    force fec_top_tb.dut.div_phase = fec_top_tb.dut.u_clock_reset.phase[4] + 2'd1;
    force fec_top_tb.dut.u_port0.div_phase = fec_top_tb.dut.u_clock_reset.phase[0] + 2'd1;
    force fec_top_tb.dut.u_port1.div_phase = fec_top_tb.dut.u_clock_reset.phase[1] + 2'd1;
    force fec_top_tb.dut.u_port2.div_phase = fec_top_tb.dut.u_clock_reset.phase[2] + 2'd1;
    force fec_top_tb.dut.u_port3.div_phase = fec_top_tb.dut.u_clock_reset.phase[3] + 2'd1;
  end

endmodule

bind fec_top_tb fec_top_phase_ahead u_phase_ahead ();
