module clock_reset (
  input  logic            clk_sym,
  input  logic            clk_scan,
  input  logic            scan_mode,
  input  logic            rst_sym_n,
  input  logic            rst_half_n,
  input  logic            rst_qtr_n,
  output logic            clk_sym_tree,
  output logic            clk_half,
  output logic            clk_qtr,
  output logic            host_clk,
  output logic [1:0]      div_phase,
  output logic            rst_half_int_n,
  output logic            rst_qtr_int_n,
  output logic            rst_host_n,
  output logic [3:0][1:0] port_div_phase,
  output logic [3:0]      port_rst_sym_n,
  output logic [3:0]      port_rst_half_n,
  output logic [3:0]      port_rst_qtr_n,
  output logic            reset_seen
);

  // copies 0 to 3 sit beside the partitions, copy 4 serves the top's own logic
  localparam int COPIES = 5;
  localparam int TOP_COPY = 4;

  logic                   sym_pin_synced;
  logic                   divider_release;
  logic [3:0]             divider_history;
  logic                   divider_held;
  logic [1:0]             divider;
  logic                   divider_request;
  logic                   divider_stalled;
  logic [1:0]             divider_next;
  logic                   divider_reset_edge;
  logic                   half_divided;
  logic                   qtr_divided;
  logic                   half_next;
  logic                   qtr_next;
  logic                   sym_delayed;

  logic [2:0]             divider_held_edges = 3'd0;
  logic                   divider_seen;
  logic [1:0]             half_width;
  logic [1:0]             qtr_width;

  logic                   half_pin_synced;
  logic                   qtr_pin_synced;
  logic [COPIES-1:0][1:0] phase;
  logic [COPIES-1:0]      sym_reset;
  logic [COPIES-1:0]      half_reset;
  logic [COPIES-1:0]      qtr_reset;
  logic [COPIES-1:0]      reset_edge;
  logic [COPIES-1:0]      copy_seen;
  logic                   host_reset;
  logic                   host_reset_next;

  // divider at the clock root
  // Only the divider and a copy of the reset state use the root clock. Each tree copy runs the same
  // state machine, so the synchronizer output is the only data path from the root into the tree.
  // Scan mode requests the reset as well. The copies run on clk_scan there while the divider runs on
  // clk_sym, so both are held in phase 3 and leave it together once scan_mode falls.
  sync_cell u_sym_sync (
    .clk      (clk_sym),
    .rst_n    (1'b1),
    .data_in  (rst_sym_n && !scan_mode),
    .data_out (sym_pin_synced)
  );

  // The reset takes effect when the divider enters phase 3 by itself. A request still waiting after a
  // whole clk_qtr cycle can only come from an unknown or upset state, so phase 3 is then forced, which
  // is also the way out of an unknown state in four-state simulation.
  assign divider_request = !divider_release;
  assign divider_stalled = &divider_history;
  assign divider_next = (divider_stalled || divider_held) ? 2'd3 : divider + 2'd1;
  assign divider_reset_edge = (divider_next == 2'd3);

  // no asynchronous clear, so no phase of the divided clocks is cut short
  always_ff @(posedge clk_sym) begin
    divider_release <= sym_pin_synced;
    divider_history <= {divider_history[2:0], divider_request};
    divider <= divider_next;
    if (divider_reset_edge) begin
      divider_held <= divider_request;
    end
  end

  assign half_divided = ~divider[0];
  assign qtr_divided = ~divider[1];
  assign half_next = ~divider_next[0];
  assign qtr_next = ~divider_next[1];

  // assertions only, armed after five edges in a row of a held reset
  // Five is the shortest hold that a pin pulse of eight clk_sym edges gives, at the alignment where the
  // request just misses a phase 3 edge. A random start state can fake a hold of at most four edges, as
  // the synchronizers flush. The counters start at zero in simulation and drive no logic, so synthesis
  // removes them.
  always_ff @(posedge clk_sym) begin
    if (divider_held_edges != 3'd5) begin
      if (divider_held === 1'b1) begin
        divider_held_edges <= divider_held_edges + 3'd1;
      end else begin
        divider_held_edges <= 3'd0;
      end
    end
  end

  assign divider_seen = (divider_held_edges == 3'd5);

  // pulse widths in clk_sym periods
  // Each width counts the periods of the current level so far. A held divider counts as a whole low
  // phase, because the clocks stop low there.
  always_ff @(posedge clk_sym) begin
    if (divider_held) begin
      half_width <= 2'd1;
    end else if (half_next != half_divided) begin
      half_width <= 2'd1;
    end else begin
      half_width <= (half_width == 2'd3) ? half_width : half_width + 2'd1;
    end

    if (divider_held) begin
      qtr_width <= 2'd2;
    end else if (qtr_next != qtr_divided) begin
      qtr_width <= 2'd1;
    end else begin
      qtr_width <= (qtr_width == 2'd3) ? qtr_width : qtr_width + 2'd1;
    end
  end

  always_ff @(posedge clk_sym) begin
    if (divider_seen) begin
      assert (divider_next == divider + 2'd1 || (divider == 2'd3 && divider_next == 2'd3))
        else $error("clock_reset: divider skipped a phase");
      assert (half_next == half_divided || half_width == 2'd1)
        else $error("clock_reset: clk_half phase of %0d clk_sym periods", half_width);
      assert (qtr_next == qtr_divided || qtr_width == 2'd2)
        else $error("clock_reset: clk_qtr phase of %0d clk_sym periods", qtr_width);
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

  // phase and resets, one copy beside each partition and one for the top, same equations as the root
  // The resets are held active high, so the first assertion after power-up is a falling edge on every
  // reset net.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic       sym_release;
    logic [3:0] history;
    logic       request;
    logic       stalled;
    logic [1:0] phase_next;
    logic       sym_reset_next;
    logic       half_reset_next;
    logic       qtr_reset_next;
    logic [2:0] held_edges = 3'd0;

    assign request = !sym_release;
    assign stalled = &history;
    assign phase_next = (stalled || sym_reset[copy]) ? 2'd3 : phase[copy] + 2'd1;
    assign reset_edge[copy] = (phase_next == 2'd3);

    assign sym_reset_next = reset_edge[copy] ? request : sym_reset[copy];
    assign half_reset_next = reset_edge[copy] ? (request || !half_pin_synced) : half_reset[copy];
    assign qtr_reset_next = reset_edge[copy] ? (request || !qtr_pin_synced) : qtr_reset[copy];

    always_ff @(posedge clk_sym_tree) begin
      sym_release <= sym_pin_synced;
      history <= {history[2:0], request};
      phase[copy] <= phase_next;
      sym_reset[copy] <= sym_reset_next;
      half_reset[copy] <= half_reset_next;
      qtr_reset[copy] <= qtr_reset_next;
    end

    always_ff @(posedge clk_sym_tree) begin
      if (held_edges != 3'd5) begin
        if (sym_reset[copy] === 1'b1) begin
          held_edges <= held_edges + 3'd1;
        end else begin
          held_edges <= 3'd0;
        end
      end
    end

    assign copy_seen[copy] = (held_edges == 3'd5);

    // resets are clk_sym sources for the divided clocks, so they change only at a phase 3 edge
    always_ff @(posedge clk_sym_tree) begin
      if (copy_seen[copy] && divider_seen && !scan_mode) begin
        assert (reset_edge[copy] || (sym_reset_next == sym_reset[copy] && half_reset_next == half_reset[copy]))
          else $error("clock_reset: reset changed outside a phase 3 edge");
        assert (reset_edge[copy] || qtr_reset_next == qtr_reset[copy])
          else $error("clock_reset: reset changed outside a phase 3 edge");
        assert (phase[copy] == divider)
          else $error("clock_reset: tree phase differs from the divider");
      end
    end
  end

  // host records, cleared by rst_half_n alone
  assign host_reset_next = reset_edge[TOP_COPY] ? !half_pin_synced : host_reset;

  always_ff @(posedge clk_sym_tree) begin
    host_reset <= host_reset_next;
  end

  // for the assertions of the other units, which need the top's copy in step with the divider
  // Every tree carries clk_scan in scan mode, where no edge has a phase.
  assign reset_seen = divider_seen && copy_seen[TOP_COPY] && !scan_mode;

  // scan shift: internal resets follow the pins
  for (genvar port = 0; port < 4; port++) begin : g_port
    assign port_div_phase[port] = phase[port];
    assign port_rst_sym_n[port] = scan_mode ? rst_sym_n : !sym_reset[port];
    assign port_rst_half_n[port] = scan_mode ? (rst_sym_n && rst_half_n) : !half_reset[port];
    assign port_rst_qtr_n[port] = scan_mode ? (rst_sym_n && rst_qtr_n) : !qtr_reset[port];
  end

  assign div_phase = phase[TOP_COPY];
  assign rst_half_int_n = scan_mode ? (rst_sym_n && rst_half_n) : !half_reset[TOP_COPY];
  assign rst_qtr_int_n = scan_mode ? (rst_sym_n && rst_qtr_n) : !qtr_reset[TOP_COPY];
  assign rst_host_n = scan_mode ? rst_half_n : !host_reset;

endmodule
