module uplink_router (
  input  logic            clk_half,
  input  logic            rst_n,
  input  logic            rst_record_n,
  input  logic            uplink_reset_n,

  input  logic [31:0]     s_axis_tdata,
  input  logic [3:0]      s_axis_tkeep,
  input  logic            s_axis_tlast,
  input  logic [2:0]      s_axis_tdest,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,

  output logic [3:0][31:0] up_data,
  output logic [3:0][3:0] up_keep,
  output logic [3:0]      up_last,
  output logic [3:0]      up_valid,
  input  logic [3:0]      up_ready,

  input  logic            config_ready,
  output logic            config_valid,
  output logic            config_first,
  output logic            config_last,
  output logic [31:0]     config_data,
  output logic [3:0]      config_keep,

  output logic            tdest_invalid,
  output logic [3:0]      up_discarded,
  output logic            config_discarded,
  output logic [3:0]      up_malformed
);

  localparam int MAX_PACKET_BYTES = 1024;

  logic        ready_reset_n;
  logic        accept;
  logic        leave;
  logic        input_valid_next;

  logic        input_valid;
  logic [31:0] input_data;
  logic [3:0]  input_keep;
  logic        input_last;
  logic [2:0]  input_dest;
  logic        packet_open;
  logic [2:0]  packet_dest;
  logic        packet_cut;

  logic        running;
  logic [2:0]  route_dest;
  logic        route_discard;
  logic        route_first;
  logic        route_to_port;
  logic        route_to_config;
  logic        up_busy;
  logic        up_accept;
  logic        up_space;

  logic        cut_open;
  logic [2:0]  cut_dest;
  logic        cut_apply;

  logic [10:0] packet_bytes;
  logic [10:0] bytes_with_word;
  logic [2:0]  word_bytes;
  logic [31:0] up_data_q;
  logic [3:0]  up_keep_q;
  logic        up_last_q;

  // input register, kept through rst_sym so that the open packet is known after it
  assign accept = s_axis_tvalid && s_axis_tready;
  assign input_valid_next = accept || (input_valid && !leave);

  always_ff @(posedge clk_half or negedge rst_record_n) begin
    if (!rst_record_n) begin
      input_valid <= 1'b0;
      input_data <= 32'd0;
      input_keep <= 4'd0;
      input_last <= 1'b0;
      input_dest <= 3'd0;
    end else begin
      input_valid <= input_valid_next;
      if (accept) begin
        input_data <= s_axis_tdata;
        input_keep <= s_axis_tkeep;
        input_last <= s_axis_tlast;
        input_dest <= s_axis_tdest;
      end
    end
  end

  // tready from a register, low while this block or the uplinks are in reset
  // Both resets change only at a phase 3 edge, so their product has no glitch at a clk_half edge.
  assign ready_reset_n = rst_n && uplink_reset_n;

  always_ff @(posedge clk_half or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !input_valid_next;
    end
  end

  // routing by the first beat's tdest
  assign route_first = !packet_open;
  assign route_dest = packet_open ? packet_dest : input_dest;
  assign route_discard = packet_open ? packet_cut : (input_dest > 3'd4);
  assign route_to_port = !route_discard && !route_dest[2];
  assign route_to_config = !route_discard && (route_dest == 3'd4);

  assign up_busy = (up_valid != 4'd0);
  assign up_accept = ((up_valid & up_ready) != 4'd0);
  assign up_space = !up_busy || up_accept;

  always_comb begin
    leave = 1'b0;
    if (input_valid && running && !cut_apply) begin
      if (route_discard) begin
        leave = 1'b1;
      end else if (route_to_port) begin
        leave = up_space && uplink_reset_n;
      end else if (route_to_config) begin
        leave = !route_first || config_ready;
      end
    end
  end

  // reset cut: after this block's own reset, or while the uplinks are in reset, the packet
  // that the host has open is discarded up to its TLAST
  assign cut_open = packet_open ? !packet_cut : (input_valid && !input_last && input_dest <= 3'd4);
  assign cut_dest = packet_open ? packet_dest : input_dest;
  assign cut_apply = cut_open && (!running || (!uplink_reset_n && !cut_dest[2]));

  always_ff @(posedge clk_half or negedge rst_record_n) begin
    if (!rst_record_n) begin
      packet_open <= 1'b0;
      packet_dest <= 3'd0;
      packet_cut <= 1'b0;
    end else if (cut_apply) begin
      packet_open <= 1'b1;
      packet_dest <= cut_dest;
      packet_cut <= 1'b1;
    end else if (leave) begin
      packet_open <= !input_last;
      packet_dest <= route_dest;
      packet_cut <= route_discard && !input_last;
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // uplink word register toward the partitions
  always_comb begin
    word_bytes = 3'd0;
    for (int index = 0; index < 4; index++) begin
      word_bytes = word_bytes + 3'(input_keep[index]);
    end
  end

  assign bytes_with_word = (route_first ? 11'd0 : packet_bytes) + 11'(word_bytes);

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      up_valid <= 4'd0;
      up_data_q <= 32'd0;
      up_keep_q <= 4'd0;
      up_last_q <= 1'b0;
      packet_bytes <= 11'd0;
    end else begin
      if (!uplink_reset_n) begin
        up_valid <= 4'd0;
      end else if (leave && route_to_port) begin
        up_valid <= 4'd1 << route_dest[1:0];
        up_data_q <= input_data;
        up_keep_q <= input_keep;
        up_last_q <= input_last;
      end else if (up_accept) begin
        up_valid <= 4'd0;
      end
      if (leave) begin
        packet_bytes <= (bytes_with_word > 11'(MAX_PACKET_BYTES)) ? 11'(MAX_PACKET_BYTES + 1) : bytes_with_word;
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_up
    assign up_data[port] = up_data_q;
    assign up_keep[port] = up_keep_q;
    assign up_last[port] = up_last_q;
  end

  // words of configuration packets
  assign config_valid = leave && route_to_config;
  assign config_first = route_first;
  assign config_last = input_last;
  assign config_data = input_data;
  assign config_keep = input_keep;

  // counter events
  always_comb begin
    tdest_invalid = leave && route_first && route_discard;
    up_discarded = 4'd0;
    config_discarded = 1'b0;
    up_malformed = 4'd0;
    if (cut_apply && !cut_dest[2]) begin
      up_discarded[cut_dest[1:0]] = 1'b1;
    end
    if (cut_apply && cut_dest[2]) begin
      config_discarded = 1'b1;
    end
    if (leave && route_to_port && input_last && (bytes_with_word < 11'd2 || bytes_with_word > 11'(MAX_PACKET_BYTES))) begin
      up_malformed[route_dest[1:0]] = 1'b1;
    end
  end

endmodule
