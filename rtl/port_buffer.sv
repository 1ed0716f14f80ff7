module port_buffer (
  input  logic         clk_sym,
  input  logic         clk_half,
  input  logic         rst_n,
  input  logic         reset_seen,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic [7:0]   dn_data,
  input  logic         dn_valid,
  input  logic         dn_first,
  input  logic         dn_last,
  input  logic         dn_error,
  input  logic [3:0]   age_limit,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic         beat_last,
  output logic         beat_user,
  input  logic         beat_grant,
  output logic [1:0]   dropped
);

  localparam int CLOSED_DEPTH = 4;
  localparam int HEAD_DEPTH = 2;
  localparam int DESCRIPTOR_COUNT = 16;
  localparam int SRAM_BEATS = 256;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       error;
    logic [7:0] data;
  } slot_t;

  typedef struct packed {
    logic [8:0] beats;
    logic [4:0] count;
    logic       last;
    logic       user;
  } descriptor_t;

  typedef struct packed {
    logic       valid;
    logic       null_beat;
    logic       last;
    logic [4:0] count;
    logic       user;
  } read_tag_t;

  slot_t            incoming;
  slot_t            held_slot;
  slot_t [1:0]      pair;
  logic             pair_load;
  slot_t [1:0]      captured;

  logic [15:0][7:0] beat_bytes;
  logic [4:0]       beat_count;
  logic [11:0]      beat_ends;
  logic [11:0]      beat_errors;
  logic             beat_has_end;
  logic             beat_reserved;
  logic [3:0]       beat_age;
  logic             packet_open;
  logic             packet_error;
  logic             packet_sent;
  logic             packet_dropping;
  logic [4:0]       descriptors_used;
  logic             beat_clock;
  logic             beat_load;

  logic [15:0][7:0] closed_bytes [CLOSED_DEPTH];
  logic [4:0]       closed_count [CLOSED_DEPTH];
  logic             closed_last [CLOSED_DEPTH];
  logic             closed_user [CLOSED_DEPTH];
  logic [2:0]       closed_fill;
  logic [2:0]       closed_after_pop;
  logic [CLOSED_DEPTH-1:0] closed_load;
  logic [CLOSED_DEPTH-1:0] closed_clock;

  logic [15:0][7:0] work_bytes;
  logic [4:0]       work_count;
  logic [11:0]      work_ends;
  logic [11:0]      work_errors;
  logic             work_reserved;
  logic             work_open;
  logic             work_error;
  logic             work_sent;
  logic             work_dropping;
  logic             work_fresh;
  logic [4:0]       work_used;
  logic [1:0]       push_count;
  logic [1:0]       data_pushes;
  logic [1:0]       drop_events;
  logic [15:0][7:0] push_bytes [2];
  logic [4:0]       push_bytes_count [2];
  logic             push_last [2];
  logic             push_user [2];
  logic [3:0]       age_next;

  logic             queue_empty;
  logic             beat_aged;
  logic             closed_pop;
  logic             closed_end;
  logic             closed_bypass;
  logic             closed_write;
  logic             closed_descriptor;
  logic             beat_commit;
  logic             head_pop;

  logic [8:0]       sram_beats;
  logic [8:0]       open_sram_beats;
  logic [8:0]       beats_issued;
  logic [7:0]       write_pointer;
  logic [7:0]       read_pointer;
  logic             memory_enable;
  logic             memory_write;
  logic [7:0]       memory_address;
  logic [127:0]     memory_write_data;
  logic [127:0]     memory_read_data;
  logic             write_data_clock;

  logic             descriptor_empty;
  descriptor_t      descriptor_head;
  descriptor_t      descriptor_new;
  logic             descriptor_pop;
  logic             need_null;
  logic             head_is_last;
  logic             credits_free;
  logic             issue_read;
  logic             issue_null;
  read_tag_t        read_stage1;
  read_tag_t        read_stage2;
  read_tag_t        issue_tag;

  logic [127:0]     head_data [HEAD_DEPTH];
  logic [4:0]       head_count [HEAD_DEPTH];
  logic             head_last [HEAD_DEPTH];
  logic             head_user [HEAD_DEPTH];
  logic             head_write_pointer;
  logic             head_read_pointer;
  logic [1:0]       head_fill;
  logic [HEAD_DEPTH-1:0] head_clock;

  logic [4:0]       out_count;

  // byte packing on clk_sym
  // The pair register is read by clk_half, so it loads only at edges that begin phase 1 or 3.
  assign incoming.valid = dn_valid;
  assign incoming.first = dn_valid && dn_first;
  assign incoming.last = dn_last;
  assign incoming.error = dn_error;
  assign incoming.data = dn_data;
  assign pair_load = !phase[0];

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      held_slot <= '0;
      pair <= '0;
    end else begin
      if (phase[0]) begin
        held_slot <= incoming;
      end
      if (pair_load) begin
        pair[0] <= held_slot;
        pair[1] <= incoming;
      end
    end
  end

  always_ff @(posedge clk_sym) begin
    if (reset_seen && rst_n) begin
      assert (!pair_load || phase == 2'd0 || phase == 2'd2)
        else $error("port_buffer: pair register loaded at an edge that begins phase 0 or 2");
    end
  end

  // pair capture on clk_half
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= pair;
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset_seen && rst_n) begin
      assert (!phase[0])
        else $error("port_buffer: clk_half edge outside phase 0 or 2");
    end
  end

  // commit of the oldest closed beat, or of the beat register by age or packet end
  assign queue_empty = (sram_beats == 9'd0) && descriptor_empty && !read_stage1.valid && !read_stage2.valid && (head_fill == 2'd0);
  assign beat_has_end = (beat_ends != 12'd0);
  assign beat_aged = (beat_count != 5'd0) && (beat_age >= age_limit);
  assign closed_pop = (closed_fill != 3'd0);
  assign closed_end = closed_last[0] || closed_user[0];
  assign closed_bypass = closed_pop && queue_empty && beat_grant;
  assign closed_write = closed_pop && !closed_bypass && (closed_count[0] != 5'd0);
  assign closed_descriptor = closed_pop && !closed_bypass && closed_end;
  assign beat_commit = !closed_pop && queue_empty && (beat_aged || beat_has_end) && beat_grant;
  assign head_pop = !queue_empty && beat_grant;
  assign closed_after_pop = closed_fill - 3'(closed_pop);

  // beat assembly, two slots a cycle
  // A packet end closes the beat only when the beat can leave at once or is nearly full. Otherwise
  // the end is marked and the next packet follows in the same beat, so that short packets do not
  // take one output transfer each. A marked beat has its sram place reserved from its first mark.
  always_comb begin
    slot_t slot;
    logic  close_now;
    logic  close_user;
    logic  full_now;
    logic  packed_now;
    logic  space_free;
    logic  leave_now;

    work_bytes = beat_bytes;
    work_count = beat_commit ? 5'd0 : beat_count;
    work_ends = beat_commit ? 12'd0 : beat_ends;
    work_errors = beat_commit ? 12'd0 : beat_errors;
    work_reserved = beat_reserved && !beat_commit;
    work_open = packet_open;
    work_error = packet_error;
    work_sent = packet_sent || beat_commit;
    work_dropping = packet_dropping;
    work_fresh = 1'b0;
    work_used = descriptors_used;
    push_count = 2'd0;
    data_pushes = 2'd0;
    drop_events = 2'd0;
    for (int index = 0; index < 2; index++) begin
      push_bytes[index] = beat_bytes;
      push_bytes_count[index] = 5'd0;
      push_last[index] = 1'b0;
      push_user[index] = 1'b0;
    end

    for (int index = 0; index < 2; index++) begin
      slot = captured[index];
      close_now = 1'b0;
      close_user = 1'b0;
      full_now = 1'b0;
      packed_now = 1'b0;

      // a first byte or an abort marker cuts the open packet
      if (work_open && (slot.first || (!slot.valid && slot.last))) begin
        close_now = 1'b1;
        close_user = 1'b1;
      end

      // Every byte is written at the next free place. A first byte behind a beat that then closes
      // lands beyond the closed beat's count and is written again at place 0 of the new beat.
      if (slot.first || (work_open && slot.valid)) begin
        work_bytes[work_count[3:0]] = slot.data;
      end

      // middle and last bytes
      if (work_open && slot.valid && !slot.first) begin
        if (work_count == 5'd0) begin
          work_fresh = 1'b1;
        end
        work_count = work_count + 5'd1;
        work_error = work_error || slot.error;
        if (slot.last) begin
          close_now = 1'b1;
          close_user = work_error;
        end else if (work_count == 5'd16) begin
          full_now = 1'b1;
        end else if (work_count == 5'd12 && work_ends != 12'd0) begin
          packed_now = 1'b1;
        end
      end

      space_free = (10'(sram_beats) + 10'(closed_fill) + 10'(data_pushes) + 10'(work_reserved)) < 10'(SRAM_BEATS);
      leave_now = queue_empty && (closed_after_pop + 3'(push_count) == 3'd0);

      // packet end, marked in a beat that already holds one
      if (close_now && work_count != 5'd0 && work_ends != 12'd0) begin
        work_ends[work_count[3:0] - 4'd1] = 1'b1;
        work_errors[work_count[3:0] - 4'd1] = close_user;
        work_used = work_used - 5'd1;
        packed_now = (work_count == 5'd12);
        work_open = 1'b0;

      // packet end as the last beat, or as the first mark of a packed beat
      end else if (close_now && work_count != 5'd0 && space_free) begin
        if (work_count >= 5'd12 || leave_now) begin
          push_bytes[push_count[0]] = work_bytes;
          push_bytes_count[push_count[0]] = work_count;
          push_last[push_count[0]] = 1'b1;
          push_user[push_count[0]] = close_user;
          push_count = push_count + 2'd1;
          data_pushes = data_pushes + 2'd1;
          work_count = 5'd0;
        end else begin
          work_ends[work_count[3:0] - 4'd1] = 1'b1;
          work_errors[work_count[3:0] - 4'd1] = close_user;
          work_reserved = 1'b1;
        end
        work_open = 1'b0;

      // packet end with no byte of it in the beat, or with no room for its beat
      end else if (close_now) begin
        if (work_sent) begin
          push_bytes_count[push_count[0]] = 5'd0;
          push_last[push_count[0]] = 1'b1;
          push_user[push_count[0]] = 1'b1;
          push_count = push_count + 2'd1;
        end else begin
          work_used = work_used - 5'd1;
        end
        if (work_count != 5'd0) begin
          drop_events = drop_events + 2'd1;
        end
        work_open = 1'b0;
        work_count = 5'd0;
      end

      // full beat, or a full buffer that drops the rest of the packet
      if (full_now) begin
        if (space_free) begin
          push_bytes[push_count[0]] = work_bytes;
          push_bytes_count[push_count[0]] = 5'd16;
          push_last[push_count[0]] = 1'b0;
          push_user[push_count[0]] = 1'b0;
          push_count = push_count + 2'd1;
          data_pushes = data_pushes + 2'd1;
          work_sent = 1'b1;
        end else begin
          if (work_sent) begin
            push_bytes_count[push_count[0]] = 5'd0;
            push_last[push_count[0]] = 1'b1;
            push_user[push_count[0]] = 1'b1;
            push_count = push_count + 2'd1;
          end else begin
            work_used = work_used - 5'd1;
          end
          work_open = 1'b0;
          work_dropping = 1'b1;
          drop_events = drop_events + 2'd1;
        end
        work_count = 5'd0;
      end

      // packet start, only with a free descriptor and room for its end
      if (slot.first) begin
        if (work_used < 5'(DESCRIPTOR_COUNT) && (closed_after_pop + 3'(push_count)) <= 3'd2) begin
          work_open = 1'b1;
          work_error = slot.error;
          work_sent = 1'b0;
          work_dropping = 1'b0;
          work_used = work_used + 5'd1;
          if (work_count == 5'd0) begin
            work_bytes[0] = slot.data;
            work_fresh = 1'b1;
          end
          work_count = work_count + 5'd1;
          packed_now = (work_count == 5'd12 && work_ends != 12'd0);
        end else begin
          work_dropping = 1'b1;
          drop_events = drop_events + 2'd1;
        end
      end else if (!work_open && slot.last) begin
        work_dropping = 1'b0;
      end

      // packed beat of 12 bytes, with the masks in bytes 12 to 15, on its reserved place
      if (packed_now) begin
        push_bytes[push_count[0]] = work_bytes;
        push_bytes[push_count[0]][12] = work_ends[7:0];
        push_bytes[push_count[0]][13] = {4'd0, work_ends[11:8]};
        push_bytes[push_count[0]][14] = work_errors[7:0];
        push_bytes[push_count[0]][15] = {4'd0, work_errors[11:8]};
        push_bytes_count[push_count[0]] = 5'd12;
        push_last[push_count[0]] = 1'b0;
        push_user[push_count[0]] = 1'b1;
        push_count = push_count + 2'd1;
        data_pushes = data_pushes + 2'd1;
        work_sent = work_sent || work_open;
        work_reserved = 1'b0;
        work_ends = 12'd0;
        work_errors = 12'd0;
        work_count = 5'd0;
      end
    end

    if (work_count == 5'd0 || work_fresh || beat_commit) begin
      age_next = 4'd0;
    end else if (beat_age == 4'd15) begin
      age_next = beat_age;
    end else begin
      age_next = beat_age + 4'd1;
    end
  end

  // beat register
  assign beat_load = captured[0].valid || captured[1].valid;

  clock_gate u_beat_gate (
    .clk         (clk_half),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_bytes <= work_bytes;
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 5'd0;
      beat_ends <= 12'd0;
      beat_errors <= 12'd0;
      beat_reserved <= 1'b0;
      beat_age <= 4'd0;
      packet_open <= 1'b0;
      packet_error <= 1'b0;
      packet_sent <= 1'b0;
      packet_dropping <= 1'b0;
      descriptors_used <= 5'd0;
      dropped <= 2'd0;
    end else begin
      beat_count <= work_count;
      beat_ends <= work_ends;
      beat_errors <= work_errors;
      beat_reserved <= work_reserved;
      beat_age <= age_next;
      packet_open <= work_open;
      packet_error <= work_error;
      packet_sent <= work_sent;
      packet_dropping <= work_dropping;
      // The descriptor of a beat that leaves straight from the beat register is given back here,
      // not to the packet starts of the same cycle, so that the grant does not reach them.
      descriptors_used <= work_used - 5'(closed_bypass && closed_end) - 5'(descriptor_pop) - 5'(beat_commit && beat_has_end);
      dropped <= drop_events;
    end
  end

  // closed beats waiting for the output or the sram
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      closed_fill <= 3'd0;
    end else begin
      closed_fill <= closed_after_pop + 3'(push_count);
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset_seen && rst_n) begin
      assert (closed_after_pop + 3'(push_count) <= 3'(CLOSED_DEPTH))
        else $error("port_buffer: closed beat queue overflow");
      assert (descriptors_used <= 5'(DESCRIPTOR_COUNT))
        else $error("port_buffer: descriptor count out of range");
      assert (beat_ends == 12'd0 || (beat_count < 5'd12 && beat_reserved))
        else $error("port_buffer: packed beat over 12 bytes or without its place");
    end
  end

  for (genvar entry = 0; entry < CLOSED_DEPTH; entry++) begin : g_closed
    logic             shift_in;
    logic             push_first_here;
    logic             push_second_here;

    if (entry + 1 < CLOSED_DEPTH) begin : g_shift_enable
      assign shift_in = closed_pop && (3'(entry + 1) < closed_fill);
    end else begin : g_no_shift
      assign shift_in = 1'b0;
    end
    assign push_first_here = (push_count != 2'd0) && (closed_after_pop == 3'(entry));
    assign push_second_here = (push_count == 2'd2) && (closed_after_pop + 3'd1 == 3'(entry));
    assign closed_load[entry] = shift_in || push_first_here || push_second_here;

    clock_gate u_gate (
      .clk         (clk_half),
      .enable      (closed_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (closed_clock[entry])
    );

    logic [15:0][7:0] bytes_q;
    logic [4:0]       count_q;
    logic             last_q;
    logic             user_q;

    always_ff @(posedge closed_clock[entry]) begin
      if (shift_in) begin
        bytes_q <= closed_bytes[(entry + 1) % CLOSED_DEPTH];
        count_q <= closed_count[(entry + 1) % CLOSED_DEPTH];
        last_q <= closed_last[(entry + 1) % CLOSED_DEPTH];
        user_q <= closed_user[(entry + 1) % CLOSED_DEPTH];
      end else if (push_first_here) begin
        bytes_q <= push_bytes[0];
        count_q <= push_bytes_count[0];
        last_q <= push_last[0];
        user_q <= push_user[0];
      end else begin
        bytes_q <= push_bytes[1];
        count_q <= push_bytes_count[1];
        last_q <= push_last[1];
        user_q <= push_user[1];
      end
    end

    assign closed_bytes[entry] = bytes_q;
    assign closed_count[entry] = count_q;
    assign closed_last[entry] = last_q;
    assign closed_user[entry] = user_q;
  end

  // packet-end descriptors
  assign descriptor_new.beats = open_sram_beats + 9'(closed_write);
  assign descriptor_new.count = closed_count[0];
  assign descriptor_new.last = closed_last[0];
  assign descriptor_new.user = closed_user[0];

  descriptor_queue #(
    .WIDTH ($bits(descriptor_t)),
    .DEPTH (DESCRIPTOR_COUNT)
  ) u_descriptors (
    .clk        (clk_half),
    .rst_n      (rst_n),
    .reset_seen (reset_seen),
    .scan_en    (scan_en),
    .push       (closed_descriptor),
    .push_data  (descriptor_new),
    .pop        (descriptor_pop),
    .empty      (descriptor_empty),
    .head_data  (descriptor_head)
  );

  // read scheduling, writes first
  // A read place is held from the read's issue until its beat leaves the head, three cycles at the
  // least, so the two places give at most two beats every three clk_half cycles.
  assign need_null = !descriptor_empty && (beats_issued == descriptor_head.beats);
  assign head_is_last = !descriptor_empty && (beats_issued + 9'd1 == descriptor_head.beats) && (descriptor_head.count != 5'd0);
  assign credits_free = (3'(read_stage1.valid) + 3'(read_stage2.valid) + 3'(head_fill) - 3'(head_pop)) < 3'(HEAD_DEPTH);
  assign issue_null = need_null && credits_free;
  assign issue_read = !need_null && (sram_beats != 9'd0) && !closed_write && credits_free;
  assign descriptor_pop = issue_null || (issue_read && head_is_last);

  always_comb begin
    issue_tag.valid = issue_read || issue_null;
    issue_tag.null_beat = issue_null;
    issue_tag.last = issue_null || (head_is_last && descriptor_head.last);
    issue_tag.count = (issue_null || head_is_last) ? descriptor_head.count : 5'd16;
    issue_tag.user = (issue_null || head_is_last) && descriptor_head.user;
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      sram_beats <= 9'd0;
      open_sram_beats <= 9'd0;
      beats_issued <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 8'd0;
      read_stage1 <= '0;
      read_stage2 <= '0;
    end else begin
      sram_beats <= sram_beats + 9'(closed_write) - 9'(issue_read);

      if ((closed_pop && closed_end) || (beat_commit && beat_has_end)) begin
        open_sram_beats <= 9'd0;
      end else if (closed_write) begin
        open_sram_beats <= open_sram_beats + 9'd1;
      end

      // a beat with a packet end that goes around the sram closes its group for the read side too
      if ((closed_bypass && closed_end) || (beat_commit && beat_has_end) || descriptor_pop) begin
        beats_issued <= 9'd0;
      end else if (issue_read) begin
        beats_issued <= beats_issued + 9'd1;
      end

      if (closed_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (issue_read) begin
        read_pointer <= read_pointer + 8'd1;
      end

      memory_enable <= closed_write || issue_read;
      memory_write <= closed_write;
      memory_address <= closed_write ? write_pointer : read_pointer;
      read_stage1 <= issue_tag;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset_seen && rst_n) begin
      assert (sram_beats <= 9'(SRAM_BEATS))
        else $error("port_buffer: sram overfilled");
      assert (!(closed_bypass && !queue_empty))
        else $error("port_buffer: bypass with a queue");
    end
  end

  clock_gate u_write_data_gate (
    .clk         (clk_half),
    .enable      (closed_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    memory_write_data <= closed_bytes[0];
  end

  // one beat across the pair at one address
  sram_1p_256x64 u_sram_low (
    .clk          (clk_half),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data[63:0]),
    .read_data    (memory_read_data[63:0])
  );

  sram_1p_256x64 u_sram_high (
    .clk          (clk_half),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data[127:64]),
    .read_data    (memory_read_data[127:64])
  );

  // read beats waiting for the output, loaded straight from the sram
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      head_write_pointer <= 1'b0;
      head_read_pointer <= 1'b0;
      head_fill <= 2'd0;
    end else begin
      if (read_stage2.valid) begin
        head_write_pointer <= !head_write_pointer;
      end
      if (head_pop) begin
        head_read_pointer <= !head_read_pointer;
      end
      head_fill <= head_fill + 2'(read_stage2.valid) - 2'(head_pop);
    end
  end

  for (genvar entry = 0; entry < HEAD_DEPTH; entry++) begin : g_head
    clock_gate u_gate (
      .clk         (clk_half),
      .enable      (read_stage2.valid && head_write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (head_clock[entry])
    );

    logic [127:0] data_q;
    logic [4:0]   count_q;
    logic         last_q;
    logic         user_q;

    always_ff @(posedge head_clock[entry]) begin
      data_q <= memory_read_data;
      count_q <= read_stage2.count;
      last_q <= read_stage2.last;
      user_q <= read_stage2.user;
    end

    assign head_data[entry] = data_q;
    assign head_count[entry] = count_q;
    assign head_last[entry] = last_q;
    assign head_user[entry] = user_q;
  end

  // beat offered to the arbiter
  always_comb begin
    if (!queue_empty) begin
      beat_valid = (head_fill != 2'd0);
      beat_data = head_data[head_read_pointer];
      out_count = head_count[head_read_pointer];
      beat_last = head_last[head_read_pointer];
      beat_user = head_user[head_read_pointer];
    end else if (closed_pop) begin
      beat_valid = 1'b1;
      beat_data = closed_bytes[0];
      out_count = closed_count[0];
      beat_last = closed_last[0];
      beat_user = closed_user[0];
    end else begin
      beat_valid = beat_aged || beat_has_end;
      beat_data = beat_bytes;
      if (beat_has_end) begin
        beat_data[103:96] = beat_ends[7:0];
        beat_data[111:104] = {4'd0, beat_ends[11:8]};
        beat_data[119:112] = beat_errors[7:0];
        beat_data[127:120] = {4'd0, beat_errors[11:8]};
      end
      out_count = beat_count;
      beat_last = 1'b0;
      beat_user = beat_has_end;
    end
    // a packed beat's keep also marks its masks, which the output stage clears at the pins
    for (int index = 0; index < 16; index++) begin
      beat_keep[index] = (5'(index) < out_count) || (index >= 12 && beat_user && !beat_last);
    end
  end

endmodule
