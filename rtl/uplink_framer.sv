module uplink_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_enable,
  input  logic        data_slot,

  input  logic        read_available,
  input  logic [31:0] read_data,
  input  logic [3:0]  read_keep,
  input  logic        read_last,
  output logic        read_take,

  output logic [9:0]  symbol
);

  localparam logic [1:0] TYPE_IDLE = 2'd0;
  localparam logic [1:0] TYPE_FIRST = 2'd1;
  localparam logic [1:0] TYPE_MIDDLE = 2'd2;
  localparam logic [1:0] TYPE_LAST = 2'd3;
  localparam int MAX_PACKET = 1024;
  localparam int QUEUE_DEPTH = 8;
  localparam int WORD_TOKENS = 5;

  // Each byte is held back until the next byte or the packet end is seen, so the queue holds bytes
  // whose type is known. Short packets and the tail of long ones are dropped here and cost no slot.
  logic        held_valid_q;
  logic [7:0]  held_byte_q;
  logic        held_first_q;
  logic [10:0] count_q;
  logic        drop_q;

  logic [9:0]  queue_q [QUEUE_DEPTH];
  logic [3:0]  queue_count_q;

  logic        in_packet_q;
  logic        cut_q;

  // emitter

  logic [1:0] head_type;
  logic       pop;
  logic [3:0] count_after_pop;

  assign head_type = queue_q[0][9:8];
  assign pop = tx_enable && queue_count_q != 4'd0 && (cut_q || data_slot);
  assign count_after_pop = queue_count_q - 4'(pop);
  assign symbol = (pop && !cut_q) ? queue_q[0] : {TYPE_IDLE, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      cut_q <= 1'b0;
    end else if (pop && cut_q) begin
      cut_q <= head_type != TYPE_LAST;
    end else if (pop) begin
      in_packet_q <= head_type == TYPE_FIRST || head_type == TYPE_MIDDLE;
    end else if (data_slot && in_packet_q) begin
      // an idle inside a packet ends it at the far end, so the rest of it is dropped
      in_packet_q <= 1'b0;
      cut_q <= 1'b1;
    end
  end

  // word unpacking

  logic        take;
  logic [9:0]  token [WORD_TOKENS];
  logic [2:0]  token_count;
  logic        next_held_valid;
  logic [7:0]  next_held_byte;
  logic        next_held_first;
  logic [10:0] next_count;
  logic        next_drop;

  assign take = tx_enable && read_available && count_after_pop <= 4'(QUEUE_DEPTH - WORD_TOKENS);
  assign read_take = take;

  always_comb begin
    next_held_valid = held_valid_q;
    next_held_byte = held_byte_q;
    next_held_first = held_first_q;
    next_count = count_q;
    next_drop = drop_q;
    token_count = '0;
    for (int i = 0; i < WORD_TOKENS; i++) begin
      token[i] = '0;
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (read_keep[lane] && !next_drop) begin
        if (!next_held_valid) begin
          next_held_valid = 1'b1;
          next_held_first = 1'b1;
          next_held_byte = read_data[8*lane +: 8];
          next_count = 11'd1;
        end else if (next_count == 11'(MAX_PACKET)) begin
          token[token_count] = {TYPE_LAST, next_held_byte};
          token_count = token_count + 3'd1;
          next_held_valid = 1'b0;
          next_drop = 1'b1;
        end else begin
          token[token_count] = {next_held_first ? TYPE_FIRST : TYPE_MIDDLE, next_held_byte};
          token_count = token_count + 3'd1;
          next_held_first = 1'b0;
          next_held_byte = read_data[8*lane +: 8];
          next_count = next_count + 11'd1;
        end
      end
    end

    if (read_last) begin
      if (next_held_valid && !next_held_first) begin
        token[token_count] = {TYPE_LAST, next_held_byte};
        token_count = token_count + 3'd1;
      end
      next_held_valid = 1'b0;
      next_held_first = 1'b0;
      next_count = '0;
      next_drop = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      held_byte_q <= '0;
      held_first_q <= 1'b0;
      count_q <= '0;
      drop_q <= 1'b0;
    end else if (take) begin
      held_valid_q <= next_held_valid;
      held_byte_q <= next_held_byte;
      held_first_q <= next_held_first;
      count_q <= next_count;
      drop_q <= next_drop;
    end
  end

  // token queue, head at entry 0

  logic [9:0] queue_next [QUEUE_DEPTH];
  logic [3:0] queue_count_next;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop && i < QUEUE_DEPTH - 1) begin
        queue_next[i] = queue_q[i + 1];
      end else if (pop) begin
        queue_next[i] = '0;
      end else begin
        queue_next[i] = queue_q[i];
      end
    end
    queue_count_next = count_after_pop;
    if (take) begin
      for (int i = 0; i < WORD_TOKENS; i++) begin
        if (3'(i) < token_count) begin
          queue_next[3'(count_after_pop) + 3'(i)] = token[i];
        end
      end
      queue_count_next = count_after_pop + 4'(token_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_q[i] <= '0;
      end
    end else begin
      queue_count_q <= queue_count_next;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_q[i] <= queue_next[i];
      end
    end
  end

endmodule
