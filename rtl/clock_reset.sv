module clock_reset (
  input  logic       clk_sym,
  input  logic       clk_scan,
  input  logic       scan_mode,
  input  logic       rst_sym_n,
  input  logic       rst_half_n,
  input  logic       rst_qtr_n,
  output logic       clk_sym_tree,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       host_clk,
  output logic [1:0] div_phase,
  output logic       rst_sym_int_n,
  output logic       rst_half_int_n,
  output logic       rst_qtr_int_n,
  output logic       rst_host_n
);

  logic       sym_pin_synced;
  logic       divider_release;
  logic       divider_held;
  logic [1:0] divider;
  logic       divider_request;
  logic       divider_hold;
  logic [1:0] divider_next;
  logic       divider_reset_edge;
  logic       half_divided;
  logic       qtr_divided;
  logic       sym_delayed;
  logic       level_valid;
  logic       half_level;
  logic       qtr_level;

  logic       sym_release;
  logic       half_pin_synced;
  logic       qtr_pin_synced;
  logic [1:0] phase;
  logic       sym_request;
  logic       hold;
  logic [1:0] phase_next;
  logic       reset_edge;
  logic       sym_reset;
  logic       half_reset;
  logic       qtr_reset;
  logic       host_reset;
  logic       sym_reset_next;
  logic       half_reset_next;
  logic       qtr_reset_next;
  logic       host_reset_next;

  // divider at the clock root
  // Only the divider and a copy of the reset state use the root clock. The tree runs the same state
  // machine one synchronizer stage later, so the synchronizer output is the only data path from the
  // root into the tree.
  sync_cell u_sym_sync (
    .clk      (clk_sym),
    .rst_n    (1'b1),
    .data_in  (rst_sym_n),
    .data_out (sym_pin_synced)
  );

  assign divider_request = !divider_release;
  assign divider_hold = divider_request || divider_held;
  assign divider_next = divider_hold ? 2'd3 : divider + 2'd1;
  assign divider_reset_edge = (divider_next == 2'd3);

  // no asynchronous clear, so every phase of the divided clocks is a whole clk_sym period
  always_ff @(posedge clk_sym) begin
    divider_release <= sym_pin_synced;
    divider <= divider_next;
    if (divider_reset_edge) begin
      divider_held <= divider_request;
    end
  end

  always_ff @(posedge clk_sym) begin
    assert ((divider_next == divider + 2'd1) || (divider_next == 2'd3))
      else $error("clock_reset: divider skipped a phase");
    assert (!(divider == 2'd3 && divider_held) || (divider_next == 2'd3))
      else $error("clock_reset: divider left phase 3 while the reset is held");
  end

  assign half_divided = ~divider[0];
  assign qtr_divided = ~divider[1];

  // a divided clock that changes between a falling and the next rising clk_sym edge had a runt phase
  always_ff @(negedge clk_sym) begin
    level_valid <= 1'b1;
    half_level <= half_divided;
    qtr_level <= qtr_divided;
  end

  always_ff @(posedge clk_sym) begin
    if (level_valid) begin
      assert ((half_divided === half_level) && (qtr_divided === qtr_level))
        else $error("clock_reset: divided clock changed away from a rising clk_sym edge");
    end
  end

  // clock muxes and the matched clk_sym delay
  clock_delay u_sym_delay (
    .clk_in  (clk_sym),
    .clk_out (sym_delayed)
  );

  clock_mux u_sym_mux (
    .clk_functional (sym_delayed),
    .clk_test       (clk_scan),
    .select         (scan_mode),
    .clk_out        (clk_sym_tree)
  );

  clock_mux u_half_mux (
    .clk_functional (half_divided),
    .clk_test       (clk_scan),
    .select         (scan_mode),
    .clk_out        (clk_half)
  );

  clock_mux u_qtr_mux (
    .clk_functional (qtr_divided),
    .clk_test       (clk_scan),
    .select         (scan_mode),
    .clk_out        (clk_qtr)
  );

  assign host_clk = clk_half;

  // reset synchronizers on the tree
  sync_cell u_half_sync (
    .clk      (clk_sym_tree),
    .rst_n    (1'b1),
    .data_in  (rst_half_n),
    .data_out (half_pin_synced)
  );

  sync_cell u_qtr_sync (
    .clk      (clk_sym_tree),
    .rst_n    (1'b1),
    .data_in  (rst_qtr_n),
    .data_out (qtr_pin_synced)
  );

  // phase and resets, same equations as the root copy
  assign sym_request = !sym_release;
  assign hold = sym_request || sym_reset;
  assign phase_next = hold ? 2'd3 : phase + 2'd1;
  assign reset_edge = (phase_next == 2'd3);

  // held active high, so the first assertion after power-up is a falling edge on every reset net
  assign sym_reset_next = reset_edge ? sym_request : sym_reset;
  assign half_reset_next = reset_edge ? (sym_request || !half_pin_synced) : half_reset;
  assign qtr_reset_next = reset_edge ? (sym_request || !qtr_pin_synced) : qtr_reset;
  assign host_reset_next = reset_edge ? !half_pin_synced : host_reset;

  always_ff @(posedge clk_sym_tree) begin
    sym_release <= sym_pin_synced;
    phase <= phase_next;
    sym_reset <= sym_reset_next;
    half_reset <= half_reset_next;
    qtr_reset <= qtr_reset_next;
    host_reset <= host_reset_next;
  end

  // resets are clk_sym sources for the divided clocks, so they change only at a phase 3 edge
  always_ff @(posedge clk_sym_tree) begin
    if (!scan_mode) begin
      assert (reset_edge || (sym_reset_next == sym_reset && half_reset_next == half_reset))
        else $error("clock_reset: reset changed outside a phase 3 edge");
      assert (reset_edge || (qtr_reset_next == qtr_reset && host_reset_next == host_reset))
        else $error("clock_reset: reset changed outside a phase 3 edge");
      assert (phase == divider)
        else $error("clock_reset: tree phase differs from the divider");
    end
  end

  assign div_phase = phase;

  // scan shift: internal resets follow the pins
  assign rst_sym_int_n = scan_mode ? rst_sym_n : !sym_reset;
  assign rst_half_int_n = scan_mode ? (rst_sym_n && rst_half_n) : !half_reset;
  assign rst_qtr_int_n = scan_mode ? (rst_sym_n && rst_qtr_n) : !qtr_reset;
  assign rst_host_n = scan_mode ? rst_half_n : !host_reset;

endmodule
