module output_arbiter (
  input  logic             clk_half,
  input  logic             rst_n,
  input  logic             reset_seen,
  input  logic             rst_record_n,
  input  logic             scan_en,
  input  logic [4:0]       source_valid,
  input  logic [4:0][127:0] source_data,
  input  logic [4:0][15:0] source_keep,
  input  logic [4:0]       source_last,
  input  logic [4:0]       source_user,
  output logic [4:0]       source_grant,
  output logic [127:0]     m_axis_tdata,
  output logic [15:0]      m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [2:0]       m_axis_tdest,
  output logic [31:0]      m_axis_tuser,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  localparam int SOURCES = 5;

  logic [2:0]   pointer;
  logic         accept;
  logic         found;
  logic [2:0]   winner;
  logic [2:0]   candidate;

  logic         closing;
  logic [3:0]   packet_open;

  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic         out_user;
  logic         packed_beat;
  logic         closing_beat;
  logic [15:0]  final_byte;
  logic [3:0]   null_loaded;
  logic [3:0]   null_pending;
  logic [1:0]   null_dest;

  logic         load;
  logic [127:0] load_data;
  logic [15:0]  load_keep;
  logic         load_last;
  logic [2:0]   load_dest;
  logic         load_user;
  logic         load_output;
  logic         load_skid;
  logic         skid_to_output;
  logic         transfer;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [2:0]   skid_dest;
  logic         skid_user;
  logic         output_clock;
  logic         skid_clock;

  // round robin by beat, pointer on the next source after the last grant
  assign accept = !skid_valid && !closing;

  // The modulo keeps every candidate inside the five sources even for pointer values 5 to 7, which
  // no reset reaches, because a read past the array end leaves the equivalence proof undecided.
  always_comb begin
    found = 1'b0;
    winner = 3'd0;
    for (int offset = 0; offset < SOURCES; offset++) begin
      candidate = 3'((32'(pointer) + offset) % SOURCES);
      if (!found && source_valid[candidate]) begin
        found = 1'b1;
        winner = candidate;
      end
    end
  end

  always_comb begin
    source_grant = '0;
    if (accept && found) begin
      source_grant[winner] = 1'b1;
    end
  end

  // beats with no byte for packets cut by a reset, ahead of any new grant
  assign null_pending = packet_open & ~null_loaded;

  always_comb begin
    null_dest = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (null_pending[index]) begin
        null_dest = 2'(index);
      end
    end
  end

  always_comb begin
    if (closing) begin
      load = !skid_valid && (null_pending != 4'd0);
      load_data = '0;
      load_keep = '0;
      load_last = 1'b1;
      load_dest = {1'b0, null_dest};
      load_user = 1'b1;
    end else begin
      load = accept && found;
      for (int index = 0; index < 16; index++) begin
        if (source_keep[winner][index]) begin
          load_data[index*8 +: 8] = source_data[winner][index*8 +: 8];
        end else begin
          load_data[index*8 +: 8] = 8'd0;
        end
      end
      load_keep = source_keep[winner];
      load_last = source_last[winner];
      load_dest = winner;
      load_user = source_user[winner];
    end
  end

  // output register with a skid register behind it, so m_axis_tready only steers local muxes
  assign transfer = m_axis_tvalid && m_axis_tready;
  assign skid_to_output = skid_valid && (!m_axis_tvalid || m_axis_tready);
  assign load_output = load && (!m_axis_tvalid || m_axis_tready);
  assign load_skid = load && m_axis_tvalid && !m_axis_tready;

  clock_gate u_output_gate (
    .clk         (clk_half),
    .enable      (load_output || skid_to_output),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk_half),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    if (skid_to_output) begin
      out_data <= skid_data;
    end else begin
      out_data <= load_data;
    end
  end

  // the qualifiers are reset so that no control output is unknown before the first beat
  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_keep <= '0;
      out_last <= 1'b0;
      m_axis_tdest <= '0;
      out_user <= 1'b0;
    end else if (skid_to_output) begin
      out_keep <= skid_keep;
      out_last <= skid_last;
      m_axis_tdest <= skid_dest;
      out_user <= skid_user;
    end else begin
      out_keep <= load_keep;
      out_last <= load_last;
      m_axis_tdest <= load_dest;
      out_user <= load_user;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= load_data;
    skid_keep <= load_keep;
    skid_last <= load_last;
    skid_dest <= load_dest;
    skid_user <= load_user;
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      pointer <= 3'd0;
      closing <= 1'b1;
      null_loaded <= 4'd0;
    end else begin
      if (load_output || skid_to_output) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end

      if (load_skid) begin
        skid_valid <= 1'b1;
      end else if (skid_to_output) begin
        skid_valid <= 1'b0;
      end

      if (!closing && load) begin
        pointer <= (winner == 3'(SOURCES - 1)) ? 3'd0 : winner + 3'd1;
      end

      if (closing && load) begin
        null_loaded[null_dest] <= 1'b1;
      end
      if (closing && (null_pending == 4'd0 || (load && null_pending == (4'd1 << null_dest)))) begin
        closing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset_seen && rst_n) begin
      assert (!(load_skid && skid_valid))
        else $error("output_arbiter: skid register overwritten");
      assert ((source_grant & (source_grant - 5'd1)) == 5'd0)
        else $error("output_arbiter: more than one grant");
    end
  end

  // stream form at the pins
  // Inside the block a packed beat keeps its end and error masks in bytes 12 to 15, marked in keep, and
  // a packet cut with no byte pending ends in a beat with no byte. At the pins each byte gets its own
  // end and error bit in TUSER, the mask bytes leave as null bytes with tdata 0, and a beat with no byte
  // leaves as a closing beat of one 0x00 byte. The conversion follows the output register, so that the
  // arbiter's multiplexers and registers carry the compact form.
  assign packed_beat = out_user && !out_last;
  assign closing_beat = out_last && out_keep == 16'd0;
  assign m_axis_tkeep = closing_beat ? 16'h0001 : (packed_beat ? {4'd0, out_keep[11:0]} : out_keep);
  assign m_axis_tdata = packed_beat ? {32'd0, out_data[95:0]} : out_data;
  assign final_byte = m_axis_tkeep & ~(m_axis_tkeep >> 1);

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (packed_beat) begin
        m_axis_tuser[2*index] = (index < 12) && out_data[96 + (index % 12)];
        m_axis_tuser[2*index+1] = (index < 12) && out_data[112 + (index % 12)];
      end else begin
        m_axis_tuser[2*index] = out_last && final_byte[index];
        m_axis_tuser[2*index+1] = out_last && out_user && final_byte[index];
      end
    end
  end

  assign m_axis_tlast = packed_beat ? ((out_data[107:96] & final_byte[11:0]) != 12'd0) : out_last;

  // open packet per port, kept through rst_sym and cleared only by rst_half
  always_ff @(posedge clk_half or negedge rst_record_n) begin
    if (!rst_record_n) begin
      packet_open <= 4'd0;
    end else if (transfer && !m_axis_tdest[2]) begin
      packet_open[m_axis_tdest[1:0]] <= !m_axis_tlast;
    end
  end

endmodule
