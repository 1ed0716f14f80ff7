module config_engine (
  input  logic             clk_half,
  input  logic             rst_n,
  input  logic             reset_seen,
  input  logic             rst_record_n,
  input  logic             uplink_reset_n,
  input  logic             scan_en,
  input  logic [1:0]       phase,

  input  logic [31:0]      s_axis_tdata,
  input  logic [3:0]       s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic [2:0]       s_axis_tdest,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  output logic [3:0][31:0] up_data,
  output logic [3:0][3:0]  up_keep,
  output logic [3:0]       up_last,
  output logic [3:0]       up_valid,
  input  logic [3:0]       up_ready,

  input  logic [3:0]       stat_valid,
  input  logic [3:0][4:0]  stat_corrected,
  input  logic [3:0][4:0]  stat_erasures,
  input  logic [3:0]       stat_failed,
  input  logic [3:0]       stat_resync,
  input  logic [3:0][1:0]  packet_dropped,

  output logic             response_valid,
  output logic [127:0]     response_data,
  output logic [15:0]      response_keep,
  output logic             response_last,
  output logic             response_user,
  input  logic             response_grant,

  output logic [3:0]       cfg_rx_enable,
  output logic [3:0]       cfg_tx_enable,
  output logic [3:0]       cfg_erasure_enable,
  output logic [3:0]       age_limit
);

  localparam logic [31:0] DEVICE_ID = 32'h4B46_0100;
  localparam logic [3:0]  AGE_MAX = 4'd5;
  localparam int          RESPONSE_DEPTH = 4;

  localparam logic [7:0]  OPCODE_READ = 8'h01;
  localparam logic [7:0]  OPCODE_WRITE = 8'h02;

  localparam logic [7:0]  STATUS_OK = 8'h00;
  localparam logic [7:0]  STATUS_OPCODE = 8'h01;
  localparam logic [7:0]  STATUS_LENGTH = 8'h02;
  localparam logic [7:0]  STATUS_KEEP = 8'h03;
  localparam logic [7:0]  STATUS_ADDRESS = 8'h04;
  localparam logic [7:0]  STATUS_READ_ONLY = 8'h05;

  localparam int COUNTER_CODEWORDS = 0;
  localparam int COUNTER_FAILED = 1;
  localparam int COUNTER_CORRECTED = 2;
  localparam int COUNTER_ERASURES = 3;
  localparam int COUNTER_RESYNCS = 4;
  localparam int COUNTER_DROPPED = 5;
  localparam int COUNTER_UP_DISCARDED = 6;
  localparam int COUNTER_UP_MALFORMED = 7;

  logic             config_ready;
  logic             config_valid;
  logic             config_first;
  logic             config_last;
  logic [31:0]      config_data;
  logic [3:0]       config_keep;
  logic             tdest_invalid;
  logic [3:0]       up_discarded;
  logic             config_discarded;
  logic [3:0]       up_malformed;

  logic [31:0]      header;
  logic [31:0]      write_data;
  logic [1:0]       word_count;
  logic             keep_bad;
  logic [31:0]      header_now;
  logic [31:0]      write_data_now;
  logic [1:0]       word_count_now;
  logic             keep_bad_now;
  logic [7:0]       status_now;
  logic [7:0]       opcode_now;
  logic [1:0]       length_now;
  logic [15:0]      address_now;

  logic             execute_valid;
  logic [31:0]      execute_header;
  logic [31:0]      execute_data;
  logic [7:0]       execute_status;
  logic             execute_write;
  logic             answer_valid;
  logic [31:0]      answer_header;
  logic [7:0]       answer_status;
  logic [31:0]      answer_data;
  logic [31:0]      read_value;
  logic [15:0]      write_address;
  logic [1:0]       read_port;

  logic [2:0]       reserved;
  logic [1:0]       response_write_pointer;
  logic [1:0]       response_read_pointer;
  logic [2:0]       response_fill;
  logic [71:0]      response_entries [RESPONSE_DEPTH];
  logic [RESPONSE_DEPTH-1:0] response_clock;
  logic [71:0]      response_head;

  logic [11:0]      control;
  logic [3:0]       age_register;
  logic [31:0]      scratch;
  logic [15:0]      cfg_malformed_count;
  logic [15:0]      cfg_discarded_count;
  logic [15:0]      tdest_invalid_count;
  logic [3:0][7:0][15:0] port_counters;
  logic [3:0][7:0][5:0]  port_increments;

  logic [3:0]       stat_valid_q;
  logic [3:0][4:0]  stat_corrected_q;
  logic [3:0][4:0]  stat_erasures_q;
  logic [3:0]       stat_failed_q;
  logic [3:0]       stat_resync_q;
  logic [3:0][1:0]  packet_dropped_q;

  function automatic logic address_mapped(input logic [15:0] address);
    logic mapped;
    mapped = 1'b0;
    if (address <= 16'h0003) begin
      mapped = 1'b1;
    end
    if (address >= 16'h0008 && address <= 16'h000A) begin
      mapped = 1'b1;
    end
    if (address >= 16'h0010 && address <= 16'h0047 && !address[3]) begin
      mapped = 1'b1;
    end
    return mapped;
  endfunction

  // uplink routing
  uplink_router u_router (
    .clk_half         (clk_half),
    .rst_n            (rst_n),
    .rst_record_n     (rst_record_n),
    .uplink_reset_n   (uplink_reset_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .up_data          (up_data),
    .up_keep          (up_keep),
    .up_last          (up_last),
    .up_valid         (up_valid),
    .up_ready         (up_ready),
    .config_ready     (config_ready),
    .config_valid     (config_valid),
    .config_first     (config_first),
    .config_last      (config_last),
    .config_data      (config_data),
    .config_keep      (config_keep),
    .tdest_invalid    (tdest_invalid),
    .up_discarded     (up_discarded),
    .config_discarded (config_discarded),
    .up_malformed     (up_malformed)
  );

  // request parsing
  always_comb begin
    if (config_first) begin
      header_now = config_data;
      write_data_now = 32'd0;
      word_count_now = 2'd1;
      keep_bad_now = (config_keep != 4'hF);
    end else begin
      header_now = header;
      write_data_now = (word_count == 2'd1) ? config_data : write_data;
      word_count_now = (word_count == 2'd3) ? word_count : word_count + 2'd1;
      keep_bad_now = keep_bad || (config_keep != 4'hF);
    end
  end

  assign opcode_now = header_now[31:24];
  assign address_now = header_now[15:0];
  assign length_now = (opcode_now == OPCODE_WRITE) ? 2'd2 : 2'd1;

  // checks in the order keep, length, opcode, address, read-only
  always_comb begin
    if (keep_bad_now) begin
      status_now = STATUS_KEEP;
    end else if (word_count_now != length_now) begin
      status_now = STATUS_LENGTH;
    end else if (opcode_now != OPCODE_READ && opcode_now != OPCODE_WRITE) begin
      status_now = STATUS_OPCODE;
    end else if (!address_mapped(address_now)) begin
      status_now = STATUS_ADDRESS;
    end else if (opcode_now == OPCODE_WRITE && address_now == 16'h0000) begin
      status_now = STATUS_READ_ONLY;
    end else begin
      status_now = STATUS_OK;
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      header <= 32'd0;
      write_data <= 32'd0;
      word_count <= 2'd0;
      keep_bad <= 1'b0;
      execute_valid <= 1'b0;
      execute_header <= 32'd0;
      execute_data <= 32'd0;
      execute_status <= 8'd0;
      execute_write <= 1'b0;
      answer_valid <= 1'b0;
      answer_header <= 32'd0;
      answer_status <= 8'd0;
    end else begin
      if (config_valid) begin
        header <= header_now;
        write_data <= write_data_now;
        word_count <= word_count_now;
        keep_bad <= keep_bad_now;
      end

      execute_valid <= config_valid && config_last;
      execute_write <= config_valid && config_last && (status_now == STATUS_OK) && (opcode_now == OPCODE_WRITE);
      if (config_valid && config_last) begin
        execute_header <= header_now;
        execute_data <= write_data_now;
        execute_status <= status_now;
      end

      // the answer reads the register after the write has been stored
      answer_valid <= execute_valid;
      if (execute_valid) begin
        answer_header <= execute_header;
        answer_status <= execute_status;
      end
    end
  end

  assign write_address = execute_header[15:0];

  // register read, one cycle after the execute stage
  assign read_port = 2'(answer_header[7:4] - 4'd1);

  always_comb begin
    read_value = 32'd0;
    case (answer_header[15:0])
      16'h0000: read_value = DEVICE_ID;
      16'h0001: read_value = {20'd0, control};
      16'h0002: read_value = {28'd0, age_register};
      16'h0003: read_value = scratch;
      16'h0008: read_value = {16'd0, cfg_malformed_count};
      16'h0009: read_value = {16'd0, cfg_discarded_count};
      16'h000A: read_value = {16'd0, tdest_invalid_count};
      default: begin
        if (address_mapped(answer_header[15:0])) begin
          read_value = {16'd0, port_counters[read_port][answer_header[2:0]]};
        end
      end
    endcase
  end

  assign answer_data = (answer_status == STATUS_OK) ? read_value : 32'd0;

  // response queue, one entry reserved for each packet from its first beat
  assign config_ready = (reserved < 3'(RESPONSE_DEPTH));
  assign response_head = response_entries[response_read_pointer];
  assign response_valid = (response_fill != 3'd0);
  assign response_data = {56'd0, response_head};
  assign response_keep = 16'h01FF;
  assign response_last = 1'b1;
  assign response_user = 1'b0;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      response_write_pointer <= 2'd0;
      response_read_pointer <= 2'd0;
      response_fill <= 3'd0;
    end else begin
      reserved <= reserved + 3'(config_valid && config_first) - 3'(response_grant);
      if (answer_valid) begin
        response_write_pointer <= response_write_pointer + 2'd1;
      end
      if (response_grant) begin
        response_read_pointer <= response_read_pointer + 2'd1;
      end
      response_fill <= response_fill + 3'(answer_valid) - 3'(response_grant);
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset_seen && rst_n) begin
      assert (reserved <= 3'(RESPONSE_DEPTH))
        else $error("config_engine: response reservations out of range");
      assert (!answer_valid || response_fill < 3'(RESPONSE_DEPTH))
        else $error("config_engine: response queue overflow");
    end
  end

  for (genvar entry = 0; entry < RESPONSE_DEPTH; entry++) begin : g_response
    logic [71:0] entry_q;

    clock_gate u_gate (
      .clk         (clk_half),
      .enable      (answer_valid && response_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (response_clock[entry])
    );

    always_ff @(posedge response_clock[entry]) begin
      entry_q <= {answer_status, answer_data, answer_header};
    end

    assign response_entries[entry] = entry_q;
  end

  // status capture from the partitions
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid_q <= 4'd0;
      stat_corrected_q <= '0;
      stat_erasures_q <= '0;
      stat_failed_q <= 4'd0;
      stat_resync_q <= 4'd0;
      packet_dropped_q <= '0;
    end else begin
      stat_valid_q <= stat_valid;
      stat_corrected_q <= stat_corrected;
      stat_erasures_q <= stat_erasures;
      stat_failed_q <= stat_failed;
      stat_resync_q <= stat_resync;
      packet_dropped_q <= packet_dropped;
    end
  end

  // the partitions load their status registers only at edges that begin phase 1 or 3
  always_ff @(posedge clk_half) begin
    if (reset_seen && rst_n) begin
      assert (!phase[0])
        else $error("config_engine: status captured outside phase 0 or 2");
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_increments[port][COUNTER_CODEWORDS] = 6'(stat_valid_q[port]);
      port_increments[port][COUNTER_FAILED] = 6'(stat_valid_q[port] && stat_failed_q[port]);
      port_increments[port][COUNTER_CORRECTED] = stat_valid_q[port] ? 6'(stat_corrected_q[port]) : 6'd0;
      port_increments[port][COUNTER_ERASURES] = stat_valid_q[port] ? 6'(stat_erasures_q[port]) : 6'd0;
      port_increments[port][COUNTER_RESYNCS] = 6'(stat_resync_q[port]);
      port_increments[port][COUNTER_DROPPED] = 6'(packet_dropped_q[port]);
      port_increments[port][COUNTER_UP_DISCARDED] = 6'(up_discarded[port]);
      port_increments[port][COUNTER_UP_MALFORMED] = 6'(up_malformed[port]);
    end
  end

  // registers and counters
  // A write and an increment in the same cycle are both kept, so no event is lost.
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      control <= 12'hFFF;
      age_register <= AGE_MAX;
      scratch <= 32'd0;
      cfg_malformed_count <= 16'd0;
      cfg_discarded_count <= 16'd0;
      tdest_invalid_count <= 16'd0;
      port_counters <= '0;
    end else begin
      if (execute_write && write_address == 16'h0001) begin
        control <= execute_data[11:0];
      end
      if (execute_write && write_address == 16'h0002) begin
        age_register <= (execute_data > 32'(AGE_MAX)) ? AGE_MAX : execute_data[3:0];
      end
      if (execute_write && write_address == 16'h0003) begin
        scratch <= execute_data;
      end

      cfg_malformed_count <= ((execute_write && write_address == 16'h0008) ? execute_data[15:0] : cfg_malformed_count) + 16'(execute_valid && execute_status != STATUS_OK);
      cfg_discarded_count <= ((execute_write && write_address == 16'h0009) ? execute_data[15:0] : cfg_discarded_count) + 16'(config_discarded);
      tdest_invalid_count <= ((execute_write && write_address == 16'h000A) ? execute_data[15:0] : tdest_invalid_count) + 16'(tdest_invalid);

      for (int port = 0; port < 4; port++) begin
        for (int counter = 0; counter < 8; counter++) begin
          if (execute_write && write_address == 16'h0010 + 16'(port * 16) + 16'(counter)) begin
            port_counters[port][counter] <= execute_data[15:0] + 16'(port_increments[port][counter]);
          end else begin
            port_counters[port][counter] <= port_counters[port][counter] + 16'(port_increments[port][counter]);
          end
        end
      end
    end
  end

  // settings to the partitions and port buffers
  assign cfg_rx_enable = control[3:0];
  assign cfg_tx_enable = control[7:4];
  assign cfg_erasure_enable = control[11:8];
  assign age_limit = age_register;

endmodule
