module uplink_fifo (
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        rst_n,
  input  logic        first_half,
  input  logic        scan_en,
  input  logic        checks_allowed,

  input  logic [31:0] up_data,
  input  logic [3:0]  up_keep,
  input  logic        up_last,
  input  logic        up_valid,
  output logic        up_ready,

  output logic        read_available,
  output logic [31:0] read_data,
  output logic [3:0]  read_keep,
  output logic        read_last,
  input  logic        read_take
);

  // assertions wait for a first reset, because a random start state before it can break them
  // The reset arms them itself, because clk_half stops through rst_sym_n. Scan shift disarms them
  // until the next reset, since every clock is clk_scan there.
  logic checks_armed = 1'b0;
  logic checks_on;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else begin
      checks_armed <= checks_armed && !scan_en;
    end
  end

  // The reset arms the checks without a clock, so it cannot tell a held reset from one that a random
  // start state of the top's reset registers fakes for a few edges. checks_allowed, assertions only,
  // is the encoder's arming, which waits for the partition's rst_sym_n held at five clk_sym edges.
  assign checks_on = checks_armed && checks_allowed && rst_n && !scan_en;

  localparam int DEPTH = 8;

  typedef struct packed {
    logic        last;
    logic [3:0]  keep;
    logic [31:0] data;
  } word_t;

  word_t      entry [DEPTH];
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [3:0] read_pointer_half_q;
  logic [3:0] write_pointer_qtr_q;

  // Entries and the write pointer change only at the edge that begins phase 2. A word without bytes
  // is accepted and not stored unless it ends a packet.
  logic accept;
  logic store;
  logic capture_read_pointer;
  logic [3:0] fill;

  assign accept = up_valid && up_ready;
  assign store = accept && (up_keep != 4'd0 || up_last);
  assign capture_read_pointer = !first_half;
  assign fill = write_pointer_q - read_pointer_half_q;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_half_q <= '0;
      up_ready <= 1'b0;
    end else begin
      if (store) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (capture_read_pointer) begin
        read_pointer_half_q <= read_pointer_q;
      end
      // one transfer a clk_qtr cycle, in the clk_half cycle that ends at the phase-2 edge
      up_ready <= capture_read_pointer && fill != 4'(DEPTH);
    end
  end

  // crossing assertions at the falling edge of clk_half, where clk_qtr never changes
  // The write side is read on clk_qtr, so it may change only at the clk_half edge where clk_qtr falls.
  // read_pointer_half_q has a multicycle path from clk_qtr, so it may load only at the clk_half edge
  // where clk_qtr rises, with the read pointer unchanged since the clk_qtr edge before. clk_half stops
  // through rst_sym_n, and the reset can arrive just after the last falling edge, so the reset itself
  // clears checks_before_q. Otherwise the first comparison after the release would use a sample taken
  // before the reset cleared the pointers.
  logic       checks_before_q = 1'b0;
  logic       qtr_before_q;
  logic [3:0] write_pointer_before_q;
  logic [3:0] read_pointer_before_q;

  always_ff @(negedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      checks_before_q <= 1'b0;
    end else begin
      checks_before_q <= checks_on;
    end
  end

  always_ff @(negedge clk_half) begin
    qtr_before_q <= clk_qtr;
    write_pointer_before_q <= write_pointer_q;
    read_pointer_before_q <= read_pointer_q;
    assert (!(checks_on && store) || clk_qtr)
      else $error("uplink_fifo: word stored at a clk_half edge where clk_qtr does not fall");
    assert (!(checks_on && checks_before_q) || write_pointer_q === write_pointer_before_q || (qtr_before_q && !clk_qtr))
      else $error("uplink_fifo: write pointer changed at a clk_half edge where clk_qtr does not fall");
    assert (!(checks_on && capture_read_pointer) || !clk_qtr)
      else $error("uplink_fifo: read pointer captured at a clk_half edge where clk_qtr does not rise");
    assert (!(checks_on && checks_before_q && capture_read_pointer) || read_pointer_q === read_pointer_before_q)
      else $error("uplink_fifo: read pointer changed at the clk_half edge before its capture");
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic  entry_clk;
    word_t stored_q;

    clock_gate u_gate (
      .clk(clk_half),
      .enable(store && write_pointer_q[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= {up_last, up_keep, up_data};
    end

    assign entry[i] = stored_q;
  end

  // read side on clk_qtr

  word_t head;

  assign head = entry[read_pointer_q[2:0]];
  assign read_available = write_pointer_qtr_q != read_pointer_q;
  assign read_data = head.data;
  assign read_keep = head.keep;
  assign read_last = head.last;

  always_ff @(posedge clk_qtr or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_qtr_q <= '0;
      read_pointer_q <= '0;
    end else begin
      write_pointer_qtr_q <= write_pointer_q;
      if (read_take && read_available) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
    end
  end

endmodule
