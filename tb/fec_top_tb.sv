`timescale 1ns/1ps

module fec_top_tb;
  import fec_tb_pkg::*;

  real period_ns = 5.714;
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int error_limit = 30;
  longint cycle = 0;
  bit armed = 0;

  logic clk_sym = 0;
  logic clk_scan = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic host_clk;
  logic rst_sym_n = 1;
  logic rst_half_n = 1;
  logic rst_qtr_n = 1;
  logic [19:0] scan_in = 0;
  logic [19:0] scan_out;

  logic [9:0] rx_symbol[4];
  logic rx_erasure[4];
  logic rx_frame[4];
  logic tx_clk[4];
  logic [9:0] tx_symbol[4];
  logic tx_frame[4];

  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [2:0] m_axis_tdest;
  logic [31:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic [31:0] s_axis_tdata = 0;
  logic [3:0] s_axis_tkeep = 0;
  logic s_axis_tlast = 0;
  logic [2:0] s_axis_tdest = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;

  fec_top dut (
    .clk_sym(clk_sym),
    .clk_scan(clk_scan),
    .host_clk(host_clk),
    .rst_sym_n(rst_sym_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy0_rx_symbol(rx_symbol[0]),
    .phy0_rx_erasure(rx_erasure[0]),
    .phy0_rx_frame(rx_frame[0]),
    .phy0_tx_clk(tx_clk[0]),
    .phy0_tx_symbol(tx_symbol[0]),
    .phy0_tx_frame(tx_frame[0]),
    .phy1_rx_symbol(rx_symbol[1]),
    .phy1_rx_erasure(rx_erasure[1]),
    .phy1_rx_frame(rx_frame[1]),
    .phy1_tx_clk(tx_clk[1]),
    .phy1_tx_symbol(tx_symbol[1]),
    .phy1_tx_frame(tx_frame[1]),
    .phy2_rx_symbol(rx_symbol[2]),
    .phy2_rx_erasure(rx_erasure[2]),
    .phy2_rx_frame(rx_frame[2]),
    .phy2_tx_clk(tx_clk[2]),
    .phy2_tx_symbol(tx_symbol[2]),
    .phy2_tx_frame(tx_frame[2]),
    .phy3_rx_symbol(rx_symbol[3]),
    .phy3_rx_erasure(rx_erasure[3]),
    .phy3_rx_frame(rx_frame[3]),
    .phy3_tx_clk(tx_clk[3]),
    .phy3_tx_symbol(tx_symbol[3]),
    .phy3_tx_frame(tx_frame[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready)
  );

  function automatic void fail(string message);
    errors++;
    if (errors > error_limit) begin
      return;
    end
    $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    if (errors == error_limit) begin
      quiet = 1;
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // In shift mode clk_sym may run no faster than clk_scan, because the shift constraints time the
  // divider and its synchronizer at the scan period.
  bit sym_at_scan_rate = 0;

  initial begin
    forever begin
      #((sym_at_scan_rate ? 40.0 : period_ns) / 2.0) clk_sym = 1;
      #((sym_at_scan_rate ? 40.0 : period_ns) / 2.0) clk_sym = 0;
    end
  end

  bit scan_clock_on = 1;

  initial begin
    forever begin
      #20 clk_scan = scan_clock_on && !clk_scan;
    end
  end



  // model of the reset synchronizers and the divider, with the synchronizer depth measured at power-up
  int sync_depth = 2;
  logic [7:0] sync_sym = 0;
  logic [7:0] sync_half = 0;
  logic [7:0] sync_qtr = 0;
  logic synced_sym;
  logic synced_half;
  logic synced_qtr;
  logic int_sym_n = 0;
  logic int_half_n = 0;
  logic int_qtr_n = 0;
  logic [1:0] phase = 2'd3;
  logic [1:0] next_phase;
  longint release_edge[3];
  longint assert_edge[3];
  longint phase_zero = 0;

  assign next_phase = int_sym_n ? phase + 2'd1 : 2'd3;
  assign synced_sym = sync_sym[sync_depth - 1];
  assign synced_half = sync_half[sync_depth - 1];
  assign synced_qtr = sync_qtr[sync_depth - 1];

  always @(posedge clk_sym) begin
    cycle = cycle + 1;
    if (next_phase == 2'd3) begin
      if (int_sym_n && !synced_sym) assert_edge[0] = cycle;
      if (int_half_n && !(synced_sym && synced_half)) assert_edge[1] = cycle;
      if (int_qtr_n && !(synced_sym && synced_qtr)) assert_edge[2] = cycle;
      if (!int_sym_n && synced_sym) release_edge[0] = cycle;
      if (!int_half_n && synced_sym && synced_half) release_edge[1] = cycle;
      if (!int_qtr_n && synced_sym && synced_qtr) release_edge[2] = cycle;
      int_sym_n <= synced_sym;
      int_half_n <= synced_sym && synced_half;
      int_qtr_n <= synced_sym && synced_qtr;
    end
    if (next_phase == 2'd0) phase_zero = cycle;
    sync_sym <= {sync_sym[6:0], rst_sym_n};
    sync_half <= {sync_half[6:0], rst_half_n};
    sync_qtr <= {sync_qtr[6:0], rst_qtr_n};
    phase <= next_phase;
  end

  // phase of a cycle, from the model
  function automatic int phase_of(longint at);
    return int'(((at - phase_zero) % 4 + 4) % 4);
  endfunction

  // tasks act a little after the edge, once every register has settled
  task automatic step();
    @(posedge clk_sym);
    #(period_ns / 8.0);
  endtask

  task automatic edges(int count);
    repeat (count) step();
  endtask

  task automatic until_cycle(longint target);
    while (cycle < target) begin
      step();
    end
  endtask

  // forwarded clocks against the model, and their pulse widths
  realtime host_rise = 0;
  realtime host_fall = 0;
  realtime tx_rise[4];
  realtime tx_fall[4];
  int pulse_errors = 0;

  // the specification leaves the cycle of a reset assertion some freedom, so the model is checked away from pin changes
  longint pin_change = 0;

  always @(negedge clk_sym) begin
    if (armed && rst_sym_n && cycle > pin_change + 16) begin
      if (host_clk !== ~phase[0]) begin
        fail($sformatf("host_clk is %b in phase %0d", host_clk, phase));
      end
      for (int n = 0; n < 4; n++) begin
        if (tx_clk[n] !== ~phase[1]) begin
          fail($sformatf("phy%0d_tx_clk is %b in phase %0d", n, tx_clk[n], phase));
        end
      end
    end
  end

  always @(posedge host_clk) begin
    if (armed && host_fall > 0 && $realtime - host_fall < period_ns * 0.99) begin
      fail($sformatf("host_clk low for %0.3f ns", $realtime - host_fall));
    end
    host_rise = $realtime;
  end

  always @(negedge host_clk) begin
    if (armed && host_rise > 0 && ($realtime - host_rise < period_ns * 0.99 || $realtime - host_rise > period_ns * 1.01)) begin
      fail($sformatf("host_clk high for %0.3f ns", $realtime - host_rise));
    end
    host_fall = $realtime;
  end

  for (genvar n = 0; n < 4; n++) begin : tx_clock_check
    always @(posedge tx_clk[n]) begin
      if (armed && tx_fall[n] > 0 && $realtime - tx_fall[n] < 2.0 * period_ns * 0.99) begin
        fail($sformatf("phy%0d_tx_clk low for %0.3f ns", n, $realtime - tx_fall[n]));
      end
      tx_rise[n] = $realtime;
    end

    always @(negedge tx_clk[n]) begin
      if (armed && tx_rise[n] > 0 && ($realtime - tx_rise[n] < 2.0 * period_ns * 0.99
          || $realtime - tx_rise[n] > 2.0 * period_ns * 1.01)) begin
        fail($sformatf("phy%0d_tx_clk high for %0.3f ns", n, $realtime - tx_rise[n]));
      end
      tx_fall[n] = $realtime;
    end
  end

  // phy receive streams
  link_stream links[4];
  bit marker_at[4][longint];

  always @(negedge clk_sym) begin
    longint tau;
    int value;
    for (int n = 0; n < 4; n++) begin
      if (links[n] != null) begin
        tau = cycle + 1 - links[n].origin;
        value = links[n].pin_value(tau);
        rx_symbol[n] <= value[9:0];
        rx_erasure[n] <= value[10];
        rx_frame[n] <= (tau >= 0) && (tau % 256 == 0) && !links[n].marker_missing(tau / 256)
                       || marker_at[n].exists(cycle + 1);
      end else begin
        rx_symbol[n] <= 0;
        rx_erasure[n] <= 0;
        rx_frame[n] <= marker_at[n].exists(cycle + 1);
      end
    end
  end

  typedef struct {
    int data;
    int keep;
    bit last;
    int dest;
    int packet;
    int gap;
  } host_word_t;
  host_word_t host_words[$];
  uplink_packet host_packets[int];
  int next_packet_id = 0;
  bit in_packet_to_config = 0;
  int open_packet = -1;
  int open_dest = -1;
  int up_malformed[4];

  // A byte of the output stream with its user bits, and what the bench noted about it at the pins.
  // closing is 1 for the byte that fills its beat by count, 2 for one that closes it as a packet end.
  typedef struct {
    int data;
    bit ends;
    bit error;
    longint at;
    int closing;
    int slack;
    bit closing_beat;
    bit after_reset;
    bit aged;
    int age_limit;
  } stream_byte_t;

  // output checking, by tdest
  packet_record expected[4][$];
  bit matched_whole[4][int];
  bit bad_codeword[4][int];
  int received_index[4];
  int cursor[4];
  stream_byte_t partial[4][$];
  bit relaxed[4];
  bit ordered[4];
  int missing[4];
  int late_bytes[4];
  string first_late[4];
  longint previous_beat[4];
  bit open[4];
  bit expect_closing[4];
  longint reset_mark[4];
  bit first_after_reset[4];
  int intact[4];
  int cut_packets[4];
  int bytes_received[4];
  bit check_latency = 1;
  int latency_worst = 0;
  int latency_worst_alone = -1;
  int closing_worst = -1;
  string class_names[3] = '{"clean", "corrected", "failed"};
  int class_bytes[3] = '{0, 0, 0};
  int class_worst[3] = '{-1, -1, -1};
  int class_lowest[3] = '{-1, -1, -1};
  localparam int BYPASS_CYCLES = 9;
  int codeword_late[4][int];
  int dest_of_edge[longint];
  int responses_status[$];
  int responses_data[$];
  int responses_word[$];
  longint response_edges[$];
  int last_response_tag = -1;
  int words_taken = 0;
  longint word_edge = 0;
  int beats = 0;
  int packed_beats[4];
  int flagged_whole[4];
  int flagged_packed_beats[4];
  int closing_beats[4];
  int closed_packets[4];

  function automatic int count_others(int dest, longint from, longint to);
    int count;
    count = 0;
    for (longint e = from + 1; e < to; e++) begin
      if (dest_of_edge.exists(e) && dest_of_edge[e] != dest) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void mark_bad(int dest, longint ready);
    if (links[dest] != null) begin
      bad_codeword[dest][int'((ready - links[dest].origin - STRUCTURAL_DELAY - 626) / CODE_LENGTH)] = 1;
    end
  endfunction

  // clean, corrected or failed, for the codeword that holds the byte due on dn_data in cycle ready
  function automatic int codeword_class(int dest, longint ready);
    longint index;
    if (links[dest] == null) return -1;
    index = (ready - links[dest].origin - STRUCTURAL_DELAY - 626) / CODE_LENGTH;
    if (index < 0 || index >= links[dest].results.size()) return -1;
    if (links[dest].results[index].failed) return 2;
    if (links[dest].results[index].corrected > 0 || links[dest].results[index].erasure_count > 0) return 1;
    return 0;
  endfunction

  // timing of one byte against the cycle it was on dn_data, with the reason when it fails
  // closing is 1 for the byte that fills a beat by its count, 2 for one that closes it as a packet end
  function automatic string time_byte(int dest, packet_record packet, int index, longint at, int closing, int slack);
    int delay;
    int others;
    int kind;
    string message;
    message = "";
    if (!check_latency || packet.ready_cycle[index] <= 0) return message;
    delay = int'(at - packet.ready_cycle[index]);
    others = count_others(dest, packet.ready_cycle[index], at);
    if (delay > latency_worst) latency_worst = delay;
    if (others == 0 && delay > latency_worst_alone) latency_worst_alone = delay;
    kind = codeword_class(dest, packet.ready_cycle[index]);
    if (others == 0 && kind >= 0) begin
      class_bytes[kind]++;
      if (delay > class_worst[kind]) class_worst[kind] = delay;
      if (class_lowest[kind] < 0 || delay < class_lowest[kind]) class_lowest[kind] = delay;
    end
    if (others == 0 && (closing == 1 || (closing == 2 && !packet.cut))) begin
      if (delay > closing_worst) closing_worst = delay;
      if (delay > BYPASS_CYCLES + slack) begin
        message = $sformatf("tdest %0d: byte that closes its beat left %0d clk_sym cycles after dn_data", dest, delay);
      end
    end
    // Under contention there is no specified bound. A beat that loses arbitration goes round its port's
    // SRAMs, so each beat of another source may cost a byte two clk_half cycles, not one.
    if (delay < 1 || delay > 20 + 4 * others) begin
      mark_bad(dest, packet.ready_cycle[index]);
      if (message != "") message = {message, ", and "};
      message = {message, $sformatf("tdest %0d: byte %0d of packet left %0d clk_sym cycles after dn_data with %0d other beats between",
        dest, index, delay, others)};
    end
    return message;
  endfunction

  // aged beats by AGE_LIMIT and by what came before the first byte
  int age_limit_now = -1;
  longint end_ready[4];
  int aged_cases[4][16][3];
  int aged_by_parity[2];
  string aged_case_names[3] = '{"after idle or a full beat", "beside the end that closed the beat before",
                                "in the clk_half cycle after that end"};

  // The first byte of an aged beat leaves AGE_LIMIT clk_half cycles after a closing byte of the same
  // alignment would, never earlier. The pair register is handed to clk_half at the edges that begin
  // phase 0 and 2, so a byte of an odd phase is the earlier of its pair and takes the full bypass
  // depth, and its partner one clk_sym cycle less.
  function automatic void time_aged(int dest, stream_byte_t first);
    packet_record packet;
    int index;
    longint ready;
    int delay;
    int earliest;
    int kind;
    if (!check_latency || first.age_limit < 0 || ordered[dest] || relaxed[dest] || expected[dest].size() == 0) return;
    packet = expected[dest][0];
    index = received_index[dest];
    if (index >= packet.bytes.size() || packet.ready_cycle[index] <= 0) return;
    ready = packet.ready_cycle[index];
    if (count_others(dest, ready, first.at) > 0) return;
    delay = int'(first.at - ready);
    earliest = BYPASS_CYCLES + 2 * first.age_limit - (phase_of(ready) % 2 == 0 ? 1 : 0);
    if (delay < earliest || delay > earliest + first.slack) begin
      fail($sformatf("tdest %0d: first byte of an aged beat left %0d clk_sym cycles after dn_data in phase %0d, expected %0d to %0d at AGE_LIMIT %0d",
        dest, delay, phase_of(ready), earliest, earliest + first.slack, first.age_limit));
    end
    kind = 0;
    if (index == 0 && ready == end_ready[dest] + 1) kind = phase_of(end_ready[dest]) % 2 == 1 ? 1 : 2;
    aged_cases[dest][first.age_limit][kind]++;
    aged_by_parity[phase_of(ready) % 2]++;
  endfunction

  // one byte against the first expected packet, which it ends if it has its end bit
  function automatic void strict_byte(int dest, stream_byte_t item);
    packet_record packet;
    int index;
    string message;
    if (expected[dest].size() == 0) begin
      fail($sformatf("tdest %0d: byte %02h with no packet expected", dest, item.data));
      return;
    end
    packet = expected[dest][0];
    index = received_index[dest];
    if (item.aged) time_aged(dest, item);

    // the 0x00 of a closing beat ends a cut packet whose bytes have all arrived
    if (index == packet.bytes.size() && item.closing_beat && packet.cut) begin
      closed_packets[dest]++;
    end else if (index >= packet.bytes.size()) begin
      fail($sformatf("tdest %0d: packet runs past its %0d bytes", dest, packet.bytes.size()));
      return;
    end else begin
      if (item.data != packet.bytes[index]) begin
        fail($sformatf("tdest %0d: byte %0d of packet is %02h, expected %02h", dest, index, item.data, packet.bytes[index]));
        mark_bad(dest, packet.ready_cycle[index]);
      end
      message = time_byte(dest, packet, index, item.at, item.closing, item.slack);
      if (message != "") fail(message);
      received_index[dest]++;
      bytes_received[dest]++;
    end
    if (!item.ends) return;

    if (received_index[dest] != packet.bytes.size()) begin
      fail($sformatf("tdest %0d: packet ended after %0d bytes, expected %0d", dest, received_index[dest], packet.bytes.size()));
    end
    if (item.error != packet.tuser) begin
      fail($sformatf("tdest %0d: packet of %0d bytes ended with error bit %b, expected %b", dest, packet.bytes.size(), item.error,
        packet.tuser));
    end
    if (item.error) cut_packets[dest]++;
    else intact[dest]++;
    if (packet.bytes.size() > 0) end_ready[dest] = packet.ready_cycle[packet.bytes.size() - 1];
    void'(expected[dest].pop_front());
    received_index[dest] = 0;
  endfunction

  // first expected packet of exactly the first length bytes collected, or -1
  function automatic int ordered_match(int dest, int length, bit cut_only);
    packet_record packet;
    bit same;
    for (int i = 0; i < expected[dest].size(); i++) begin
      packet = expected[dest][i];
      if (packet.bytes.size() != length || (cut_only && !packet.cut)) continue;
      same = 1;
      for (int j = 0; j < length; j++) begin
        if (partial[dest][j].data != packet.bytes[j]) begin
          same = 0;
          break;
        end
      end
      if (same) return i;
    end
    return -1;
  endfunction

  // A packet collected whole and matched with the first expected packet of the same bytes. Packets
  // skipped on the way are counted as missing, so one drop does not turn every later byte into an error.
  // A packet that ends with a closing beat is looked for without its 0x00 among the cut packets.
  function automatic void ordered_end(int dest);
    packet_record packet;
    int length;
    int found;
    bit user;
    string message;
    length = partial[dest].size();
    user = partial[dest][length - 1].error;
    found = ordered_match(dest, length, 0);
    if (found < 0 && partial[dest][length - 1].closing_beat) begin
      found = ordered_match(dest, length - 1, 1);
      if (found >= 0) length--;
    end
    bytes_received[dest] += length;
    if (found < 0) begin
      fail($sformatf("tdest %0d: packet of %0d bytes (error bit %b) matches no expected packet", dest, length, user));
    end else begin
      missing[dest] += found;
      repeat (found) void'(expected[dest].pop_front());
      packet = expected[dest].pop_front();
      if (length < partial[dest].size()) closed_packets[dest]++;
      if (user != packet.tuser) begin
        fail($sformatf("tdest %0d: packet of %0d bytes ended with error bit %b, expected %b", dest, length, user, packet.tuser));
      end else begin
        intact[dest]++;
        flagged_whole[dest] += user;
      end
      for (int i = 0; i < length; i++) begin
        message = time_byte(dest, packet, i, partial[dest][i].at, partial[dest][i].closing, partial[dest][i].slack);
        if (message != "") begin
          late_bytes[dest]++;
          if (late_bytes[dest] == 1) first_late[dest] = message;
        end
      end
    end
    partial[dest].delete();
  endfunction

  // First expected packet from the cursor on that the first length bytes collected begin, or -1.
  // Without the error bit the packet must be whole and unflagged, and whole_cut asks for a whole cut packet.
  function automatic int relaxed_match(int dest, int length, bit user, bit whole_cut);
    packet_record packet;
    bit same;
    for (int i = cursor[dest]; i < expected[dest].size(); i++) begin
      packet = expected[dest][i];
      if (packet.bytes.size() < length) continue;
      if (whole_cut && (packet.bytes.size() != length || !packet.cut)) continue;
      same = 1;
      for (int j = 0; j < length; j++) begin
        if (partial[dest][j].data != packet.bytes[j]) begin
          same = 0;
          break;
        end
      end
      if (!same) continue;
      if (!user && (packet.bytes.size() != length || packet.tuser)) continue;
      return i;
    end
    return -1;
  endfunction

  // A flagged 0x00 alone in its beat may be a closing beat or the last byte of a packet, so a whole cut
  // packet without it is tried first, then the bytes as they came, then a cut prefix without it. The
  // closing beat after rst_sym_n is known at the pins and never counts as data.
  function automatic void relaxed_end(int dest);
    packet_record packet;
    stream_byte_t final_byte;
    int length;
    int found;
    bit user;
    length = partial[dest].size();
    final_byte = partial[dest][length - 1];
    user = final_byte.error;
    found = -1;
    if (!final_byte.closing_beat) begin
      found = relaxed_match(dest, length, user, 0);
    end else begin
      if (!final_byte.after_reset) begin
        found = relaxed_match(dest, length - 1, 1, 1);
        if (found >= 0) length--;
        else found = relaxed_match(dest, length, 1, 0);
      end
      if (found < 0) begin
        length--;
        if (length > 0) found = relaxed_match(dest, length, 1, 0);
      end
    end
    bytes_received[dest] += length;
    closed_packets[dest] += length < partial[dest].size();
    if (length == 0) begin
      cut_packets[dest]++;
      partial[dest].delete();
      return;
    end
    if (found < 0) begin
      fail($sformatf("tdest %0d: packet of %0d bytes (error bit %b, first %02h) matches no expected packet",
        dest, length, user, partial[dest][0].data));
      partial[dest].delete();
      return;
    end

    // only bytes that left before the reset may come from before it
    cursor[dest] = found + 1;
    packet = expected[dest][found];
    for (int j = 0; j < length; j++) begin
      if (partial[dest][j].at >= reset_mark[dest] && packet.ready_cycle[j] > 0 && packet.ready_cycle[j] <= reset_mark[dest]) begin
        fail($sformatf("tdest %0d: byte %0d of a packet left after the reset of cycle %0d, but was on dn_data in cycle %0d",
          dest, j, reset_mark[dest], packet.ready_cycle[j]));
        break;
      end
    end
    if (!user || (packet.tuser && packet.bytes.size() == length)) begin
      intact[dest]++;
      matched_whole[dest][found] = 1;
    end else begin
      cut_packets[dest]++;
    end
    partial[dest].delete();
  endfunction

  // a byte from the interconnect, to the checker that the port's run uses
  function automatic void take_byte(int dest, stream_byte_t item);
    if (!ordered[dest] && !relaxed[dest]) begin
      strict_byte(dest, item);
      return;
    end
    partial[dest].push_back(item);
    if (!item.ends) return;
    if (ordered[dest]) ordered_end(dest);
    else relaxed_end(dest);
  endfunction

  function automatic void take_response(stream_byte_t bytes[$]);
    logic [71:0] fields;
    if (bytes.size() != 9) begin
      fail($sformatf("response of %0d bytes behind the interconnect", bytes.size()));
      return;
    end
    foreach (bytes[i]) fields[8*i +: 8] = 8'(bytes[i].data);
    if (last_response_tag >= 0 && (((fields[23:16] - last_response_tag) & 'hFF) == 0
        || ((fields[23:16] - last_response_tag) & 'hFF) >= 128)) begin
      fail($sformatf("response with tag %02h after tag %02h", fields[23:16], last_response_tag));
    end
    last_response_tag = fields[23:16];
    response_edges.push_back(bytes[0].at);
    responses_word.push_back(fields[31:0]);
    responses_data.push_back(fields[63:32]);
    responses_status.push_back(fields[71:64]);
  endfunction

  // the bridge rebuilds packets from the end bits alone, whatever transfer a byte arrives in
  function automatic void bridge_transfer(int dest, stream_byte_t bytes[$], bit last);
    if (last && (bytes.size() == 0 || !bytes[bytes.size() - 1].ends)) begin
      fail($sformatf("tdest %0d: transfer of %0d bytes behind the interconnect with tlast and no end bit on its last byte",
        dest, bytes.size()));
    end
    if (dest == 4) begin
      take_response(bytes);
      return;
    end
    foreach (bytes[i]) take_byte(dest, bytes[i]);
  endfunction

  // Interconnect between the block and the bridge. It removes every null byte, moving the data bytes
  // after it down with their user bits, and fills the free bytes of a transfer without TLAST with the
  // first bytes of the next transfer of the same TDEST. Such a transfer is held until that one comes,
  // so the bytes carry their pin timing with them.
  // One queue for each TDEST value. Verilator 5.046 loses pushes to an array of five queues, and one of
  // eight works.
  bit interconnect_packs = 1;
  stream_byte_t held[8][$];
  bit held_last[8];
  bit holding[8];
  int packed_transfers = 0;

  function automatic void interconnect_transfer(int dest, stream_byte_t lanes[$], logic [15:0] keep, bit last);
    stream_byte_t moved[$];
    foreach (lanes[i]) begin
      if (keep[i]) moved.push_back(lanes[i]);
    end

    if (holding[dest]) begin
      if (moved.size() > 0) packed_transfers++;
      while (moved.size() > 0 && held[dest].size() < 16) held[dest].push_back(moved.pop_front());
      if (moved.size() == 0) held_last[dest] = last;
      if (moved.size() == 0 && !held_last[dest] && held[dest].size() < 16) return;
      bridge_transfer(dest, held[dest], held_last[dest]);
      held[dest].delete();
      holding[dest] = 0;
      if (moved.size() == 0) return;
    end

    if (interconnect_packs && !last && moved.size() < 16) begin
      held[dest] = moved;
      held_last[dest] = 0;
      holding[dest] = 1;
      return;
    end
    bridge_transfer(dest, moved, last);
  endfunction

  logic [127:0] beat_data;
  logic [15:0] beat_keep;
  logic beat_last;
  logic [2:0] beat_dest;
  logic [31:0] beat_user;

  // A beat as sampled before the clk_half edge that transferred it, checked at the pins and then passed
  // to the interconnect with its null bytes.
  function automatic void output_beat(longint at);
    int count;
    int dest;
    logic [15:0] data_bytes;
    logic [15:0] ends;
    logic [15:0] flags;
    bit packed_beat;
    bit closing_beat;
    bit after_reset;
    bit aged;
    int closing;
    int slack;
    stream_byte_t lane;
    stream_byte_t lanes[$];
    dest = beat_dest;
    beats++;
    dest_of_edge[at] = dest;
    if (dest_of_edge.exists(at - 4000)) dest_of_edge.delete(at - 4000);

    // data bytes from byte 0, null bytes zero with their user bits, error only with end
    count = 0;
    while (count < 16 && beat_keep[count]) count++;
    data_bytes = 16'((32'h1 << count) - 1);
    for (int i = 0; i < 16; i++) begin
      ends[i] = beat_user[2 * i];
      flags[i] = beat_user[2 * i + 1];
    end
    if (count == 0 || beat_keep != data_bytes) begin
      fail($sformatf("tdest %0d: tkeep %04h, not 1 to 16 bytes from byte 0", dest, beat_keep));
    end
    for (int i = count; i < 16; i++) begin
      if (!beat_keep[i] && (beat_data[8*i +: 8] != 0 || ends[i] || flags[i])) begin
        fail($sformatf("tdest %0d: null byte %0d of a beat of %0d bytes holds %02h with user bits %b%b", dest, i, count,
          beat_data[8*i +: 8], flags[i], ends[i]));
        break;
      end
    end
    if ((flags & ~ends) != 0) begin
      fail($sformatf("tdest %0d: error bits %04h outside the end bits %04h", dest, flags, ends));
    end
    if (count > 0 && beat_last != ends[count - 1]) begin
      fail($sformatf("tdest %0d: tlast %b on a beat of %0d bytes whose last byte has end bit %b", dest, beat_last, count,
        ends[count - 1]));
    end

    // beat forms
    closing = 0;
    slack = 0;
    closing_beat = 0;
    after_reset = 0;
    aged = 0;
    if (dest == 4) begin
      if (count != 9 || !beat_last || beat_user != 32'h0001_0000) begin
        fail($sformatf("response beat: tkeep %04h tlast %b tuser %08h", beat_keep, beat_last, beat_user));
      end
    end else if (dest > 4) begin
      fail($sformatf("beat with tdest %0d", dest));
      return;
    end else begin
      packed_beat = (ends & (data_bytes >> 1)) != 0;
      closing_beat = count == 1 && beat_data[7:0] == 0 && ends[0] && flags[0];
      if (packed_beat) begin
        packed_beats[dest]++;
        if ((flags & data_bytes) != 0) flagged_packed_beats[dest]++;
        if (count > 12) fail($sformatf("tdest %0d: beat of %0d bytes with a packet end before its last byte", dest, count));
      end
      closing_beats[dest] += closing_beat;
      if (expect_closing[dest]) begin
        expect_closing[dest] = 0;
        first_after_reset[dest] = 0;
        after_reset = closing_beat;
        if (!closing_beat) fail($sformatf("tdest %0d: first beat after rst_sym_n is not a closing beat", dest));
      end else if (first_after_reset[dest]) begin
        first_after_reset[dest] = 0;
        if (closing_beat) fail($sformatf("tdest %0d: closing beat after the reset, with no packet open", dest));
      end

      // A beat that closes in the clk_half cycle of the port's previous beat leaves one cycle after it,
      // so its closing byte gets one clk_half cycle more whenever the port sent in the cycle before.
      if (count == 16 || (packed_beat && count == 12)) closing = 1;
      else if (count > 0 && ends[count - 1]) closing = 2;
      slack = previous_beat[dest] == at - 2 ? 2 : 0;
      previous_beat[dest] = at;
      aged = count > 0 && count < 16 && (ends & data_bytes) == 0;
      open[dest] = count > 0 ? !ends[count - 1] : !beat_last;
    end

    // every byte at the pins, null bytes included, with what was noted about it here
    for (int i = 0; i < 16; i++) begin
      lane.data = beat_data[8*i +: 8];
      lane.ends = ends[i];
      lane.error = flags[i];
      lane.at = at;
      lane.closing = i == count - 1 ? closing : 0;
      lane.slack = slack;
      lane.closing_beat = closing_beat;
      lane.after_reset = after_reset;
      lane.aged = i == 0 && aged;
      lane.age_limit = age_limit_now;
      lanes.push_back(lane);
    end
    interconnect_transfer(dest, lanes, beat_keep, beat_last);
  endfunction

  // host side: sampled mid-cycle, committed when clk_half has risen
  bit m_seen;
  bit s_seen;
  logic [182:0] m_sample;
  logic [182:0] m_held = 0;
  bit m_waiting = 0;
  logic host_clk_before;
  logic tx_clk_before[4];
  logic [10:0] tx_sample[4];
  uplink_monitor monitors[4];
  longint first_frame_due[4];
  bit ready_random = 0;
  bit ready_hold_low = 0;

  always @(negedge clk_sym) begin
    host_clk_before = host_clk;
    m_seen = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    s_seen = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    m_sample = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest, m_axis_tuser, m_axis_tvalid, m_axis_tready, 1'b0};
    for (int n = 0; n < 4; n++) begin
      tx_clk_before[n] = tx_clk[n];
      tx_sample[n] = {tx_frame[n], tx_symbol[n]};
    end
    if (armed && !int_half_n) begin
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while clk_half logic is in reset");
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high while clk_half logic is in reset");
    end
    if (armed && !int_qtr_n && s_axis_tvalid && s_axis_tdest < 4 && s_axis_tready !== 1'b0 && !in_packet_to_config) begin
      fail("s_axis_tready high for a port packet while the uplink is in reset");
    end
  end

  always @(posedge clk_sym) begin
    #(period_ns / 8.0);
    if (armed && host_clk === 1'b1 && host_clk_before === 1'b0) begin
      half_edge();
    end
    for (int n = 0; n < 4; n++) begin
      if (armed && tx_clk[n] === 1'b1 && tx_clk_before[n] === 1'b0) begin
        if (first_frame_due[n] > 0 && cycle >= first_frame_due[n]) begin
          first_frame_due[n] = 0;
          if (tx_sample[n][10] !== 1'b1) begin
            fail($sformatf("phy%0d: first uplink symbol after the encoder reset carries no phy_tx_frame", n));
          end
        end
        monitors[n].sample(tx_sample[n][9:0], tx_sample[n][10]);
        if (monitors[n].errors > 0) begin
          errors += monitors[n].errors;
          monitors[n].errors = 0;
        end
      end
    end
  end

  // axi stream rule: a waiting beat stays unchanged
  task automatic half_edge();
    if (m_waiting && int_half_n && m_sample[182:3] !== m_held[182:3]) begin
      fail("m_axis beat changed or withdrawn before it was transferred");
    end
    m_waiting = m_sample[2] === 1'b1 && m_sample[1] !== 1'b1;
    m_held = m_sample;
    if (m_seen && rst_half_n === 1'b1) begin
      {beat_data, beat_keep, beat_last, beat_dest, beat_user} = m_sample[182:3];
      output_beat(cycle);
    end
    if (s_seen && rst_half_n === 1'b1) begin
      host_word_taken();
    end
    drive_host();
    if (rst_half_n === 1'b0) begin
      m_axis_tready <= 0;
    end else if (ready_hold_low) begin
      m_axis_tready <= 0;
    end else if (ready_random) begin
      m_axis_tready <= random_below(4) != 0;
    end else begin
      m_axis_tready <= 1;
    end
  endtask

  // uplink stream source, acting as the bridge

  task automatic drive_host();
    if (rst_half_n === 1'b0 || host_words.size() == 0) begin
      s_axis_tvalid <= 0;
      return;
    end
    if (host_words[0].gap > 0) begin
      host_words[0].gap--;
      s_axis_tvalid <= 0;
      return;
    end
    s_axis_tdata <= host_words[0].data;
    s_axis_tkeep <= host_words[0].keep[3:0];
    s_axis_tlast <= host_words[0].last;
    s_axis_tdest <= host_words[0].dest[2:0];
    s_axis_tvalid <= 1;
  endtask

  function automatic void host_word_taken();
    host_word_t word;
    int link_bytes[$];
    word = host_words.pop_front();
    words_taken++;
    word_edge = cycle;

    // a packet cut after its 1024th byte can reach the link before its last word is taken
    if (open_packet != word.packet && word.dest < 4 && host_packets.exists(word.packet)) begin
      host_packets[word.packet].on_link(link_bytes);
      if (host_packets[word.packet].cut) begin
        monitors[word.dest].tolerate_cut = 1;
        monitors[word.dest].tolerate_strays = 1;
      end else begin
        monitors[word.dest].expect_packet(link_bytes);
      end
    end
    open_packet = word.last ? -1 : word.packet;
    open_dest = word.last ? -1 : word.dest;
    in_packet_to_config = !word.last && word.dest >= 4;
    if (word.last && host_packets.exists(word.packet)) begin
      host_packets.delete(word.packet);
    end
  endfunction

  function automatic int send_words(int dest, ref int words[$], ref int keeps[$]);
    host_word_t word;
    int id;
    id = next_packet_id++;
    foreach (words[i]) begin
      word.data = words[i];
      word.keep = keeps[i];
      word.last = (i == words.size() - 1);
      word.dest = dest;
      word.packet = id;
      word.gap = 0;
      host_words.push_back(word);
    end
    return id;
  endfunction

  function automatic int send_uplink(int dest, int length, int null_percent);
    uplink_packet packet;
    int words[$];
    int keeps[$];
    int value;
    int mask;
    int id;
    packet = new();
    packet.destination = dest;
    packet.fill(length, null_percent);
    for (int base = 0; base < length; base += 4) begin
      value = 0;
      mask = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (base + lane < length) begin
          value |= packet.bytes[base + lane] << (8 * lane);
          mask |= packet.keep[base + lane] << lane;
        end
      end
      words.push_back(value);
      keeps.push_back(mask);
    end
    id = send_words(dest, words, keeps);
    host_packets[id] = packet;
    if (dest < 4 && packet.malformed()) up_malformed[dest]++;
    return id;
  endfunction

  task automatic wait_host_idle(int limit);
    longint stop;
    stop = cycle + limit;
    while (host_words.size() > 0 && cycle < stop) begin
      step();
    end
    if (host_words.size() > 0) begin
      fail($sformatf("uplink stream stalled with %0d words left", host_words.size()));
    end
  endtask

  // configuration access
  int tag = 0;

  function automatic void config_send(int opcode, int address, int data, int length = -1, int bad_keep = -1);
    int words[$];
    int keeps[$];
    if (length < 0) length = (opcode == 2) ? 2 : 1;
    words.push_back((opcode << 24) | ((tag & 'hFF) << 16) | (address & 'hFFFF));
    tag++;
    for (int i = 1; i < length; i++) begin
      words.push_back(i == 1 ? data : int'(next_random()));
    end
    foreach (words[i]) keeps.push_back(i == bad_keep ? 4'h7 : 4'hF);
    void'(send_words(4, words, keeps));
  endfunction

  task automatic config_result(output int status, output int data, output int word);
    longint stop;
    stop = cycle + 4000;
    while (responses_status.size() == 0 && cycle < stop) begin
      step();
    end
    if (responses_status.size() == 0) begin
      fail("no configuration response");
      status = -1;
      data = 0;
      word = 0;
      return;
    end
    status = responses_status.pop_front();
    data = responses_data.pop_front();
    word = responses_word.pop_front();
  endtask

  task automatic read_register(int address, output int data);
    int status;
    int word;
    config_send(1, address, 0);
    config_result(status, data, word);
    if (status != 0 || word[15:0] != address[15:0] || word[31:24] != 1) begin
      fail($sformatf("read of %03h: status %0d, echoed word %08h", address, status, word));
    end
  endtask

  task automatic write_register(int address, int value, output int stored);
    int status;
    int word;
    config_send(2, address, value);
    config_result(status, stored, word);
    if (status != 0 || word[15:0] != address[15:0] || word[31:24] != 2) begin
      fail($sformatf("write of %03h: status %0d, echoed word %08h", address, status, word));
    end
  endtask

  task automatic expect_register(int address, int value, string name);
    int data;
    read_register(address, data);
    if (data != value) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, value));
    end
  endtask

  // resets as the model sees them take effect
  function automatic void on_reset_edge(int which);
    if (which == 0) begin
      for (int n = 0; n < 4; n++) expect_closing[n] = open[n];
    end

    // rst_half_int_n falls with either pin, and only bytes that left before it may end up in the open packet
    if (which == 1) begin
      for (int n = 0; n < 4; n++) begin
        reset_mark[n] = cycle;
        first_after_reset[n] = 1;
      end
    end

    // the rest of a host packet cut here is discarded, so nothing of it reaches a link
    if (open_packet >= 0 && (which == 0 || (which == 2 && open_dest < 4)) && host_packets.exists(open_packet)) begin
      host_packets.delete(open_packet);
    end
    for (int n = 0; n < 4; n++) begin
      monitors[n].expected.delete();
      monitors[n].tolerate_cut = monitors[n].in_packet;
      if (which != 1) begin
        monitors[n].restart();
      end
    end
  endfunction

  longint last_assert[3] = '{0, 0, 0};
  longint last_release[3] = '{0, 0, 0};

  always @(posedge clk_sym) begin
    #(period_ns / 16.0);
    for (int which = 0; which < 3; which++) begin
      if (assert_edge[which] == cycle && last_assert[which] != cycle) begin
        last_assert[which] = cycle;
        if (armed) on_reset_edge(which);
      end
      if (release_edge[which] == cycle && last_release[which] != cycle) begin
        last_release[which] = cycle;
        if (armed && which != 1) begin
          for (int n = 0; n < 4; n++) first_frame_due[n] = cycle + 5;
        end
      end
    end
  end

  // bridge behaviour at its own reset: it forgets open packets in both directions
  task automatic bridge_reset();
    int id;
    if (host_words.size() > 0 && open_packet >= 0) begin
      id = open_packet;
      while (host_words.size() > 0 && host_words[0].packet == id) begin
        void'(host_words.pop_front());
      end
      if (host_packets.exists(id)) host_packets.delete(id);
    end
    open_packet = -1;
    in_packet_to_config = 0;
    for (int n = 0; n < 4; n++) begin
      partial[n].delete();
      held[n].delete();
      holding[n] = 0;
      open[n] = 0;
      received_index[n] = 0;
    end
  endtask

  task automatic pulse_pin(int which, int length);
    step();
    pin_change = cycle;
    if (which == 0) rst_sym_n = 0;
    if (which == 1) begin
      rst_half_n = 0;
      bridge_reset();
    end
    if (which == 2) rst_qtr_n = 0;
    edges(length);
    rst_sym_n = 1;
    rst_half_n = 1;
    rst_qtr_n = 1;
    pin_change = cycle;
    while (release_edge[which] <= last_assert[which]) step();
  endtask

  // the receive link of a port, starting at edge start
  function automatic link_stream new_link(int port, longint start);
    link_stream s;
    s = new();
    s.origin = start;
    links[port] = s;
    return s;
  endfunction

  function automatic void expect_link(int port, link_stream s, int first_codeword = 0, int last_codeword = -1);
    s.predict(first_codeword, last_codeword);
    foreach (s.packets[i]) begin
      expected[port].push_back(s.packets[i]);
    end
  endfunction

  // a case from the reference model, sent as the first codewords after lock
  logic [11:0] words[65536];

  function automatic void load_case(link_stream s, string name, int codeword_limit = 0);
    int count;
    int lines[$];
    int index;
    packet_record packet;
    int end_bit;
    foreach (words[i]) words[i] = 12'hFFF;
    $readmemh({"tests/cases/", name, ".rx.hex"}, words);
    count = 0;
    while (count < 65536 && words[count] != 12'hFFF) count++;
    count = count / CODE_LENGTH;
    if (count == 0) begin
      fail($sformatf("case %s has no codewords", name));
      return;
    end
    for (int i = 0; i < count * CODE_LENGTH; i++) begin
      s.sent.push_back(words[i][9:0]);
      s.received.push_back(words[i][9:0]);
      s.erased.push_back(words[i][10]);
    end
    s.codewords = count;
    s.predict();

    // the bench's own decoder and framing against the reference model
    foreach (words[i]) words[i] = 12'hFFF;
    $readmemh({"tests/cases/", name, ".cw.hex"}, words);
    for (int i = 0; i < count; i++) begin
      if (words[i] != {1'b0, s.results[i].failed, 5'(s.results[i].failed ? 0 : s.results[i].corrected),
                       5'(s.results[i].erasure_count > 31 ? 31 : s.results[i].erasure_count)}) begin
        fail($sformatf("case %s codeword %0d: reference model reports %03h, bench decoder failed %b corrected %0d erasures %0d",
          name, i, words[i], s.results[i].failed, s.results[i].corrected, s.results[i].erasure_count));
      end
    end
    foreach (words[i]) words[i] = 12'hFFF;
    $readmemh({"tests/cases/", name, ".out.hex"}, words);
    index = 0;
    foreach (s.packets[i]) begin
      packet = s.packets[i];
      foreach (packet.bytes[j]) begin
        end_bit = (j == packet.bytes.size() - 1);
        if (words[index] != {2'b00, end_bit[0], end_bit[0] & packet.tuser, packet.bytes[j][7:0]}) begin
          fail($sformatf("case %s output line %0d: reference model %03h, bench model %03h", name, index + 1, words[index],
            {2'b00, end_bit[0], end_bit[0] & packet.tuser, packet.bytes[j][7:0]}));
          return;
        end
        index++;
      end
    end
    if (words[index] != 12'hFFF) begin
      fail($sformatf("case %s: reference model has more output than the bench model (%0d lines)", name, index));
    end
    if (codeword_limit > 0 && codeword_limit < count) begin
      s.truncate(codeword_limit);
      s.predict();
    end
  endfunction

  function automatic longint last_ready();
    longint result;
    result = 0;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < expected[n].size(); i++) begin
        for (int j = 0; j < expected[n][i].ready_cycle.size(); j++) begin
          if (expected[n][i].ready_cycle[j] > result) result = expected[n][i].ready_cycle[j];
        end
      end
    end
    return result;
  endfunction

  task automatic wait_output(longint extra);
    longint stop;
    stop = last_ready() + extra;
    until_cycle(stop);
    for (int n = 0; n < 4; n++) begin
      if (!relaxed[n] && expected[n].size() > 0) begin
        fail($sformatf("tdest %0d: %0d packets not delivered", n, expected[n].size()));
      end
    end
  endtask

  task automatic wait_uplink(int limit);
    longint stop;
    bit busy;
    stop = cycle + limit;
    do begin
      busy = host_words.size() > 0;
      for (int n = 0; n < 4; n++) begin
        busy |= monitors[n].expected.size() > 0 || monitors[n].in_packet;
      end
      if (busy) edges(32);
    end while (busy && cycle < stop);
    for (int n = 0; n < 4; n++) begin
      if (monitors[n].expected.size() > 0) begin
        fail($sformatf("phy%0d: %0d uplink packets never sent", n, monitors[n].expected.size()));
      end
    end
  endtask

  function automatic int counter(int port, int offset);
    return 'h010 + 'h10 * port + offset;
  endfunction

  // power-up and the first cycle after release
  // the pins start high, so that the internal resets fall at least once whatever state the synchronizers start in
  task automatic start(bit qtr_pin = 1);
    longint released;
    edges(8);
    rst_sym_n = 0;
    rst_half_n = 0;
    rst_qtr_n = !qtr_pin;
    edges(16);
    rst_sym_n = 1;
    rst_half_n = 1;
    rst_qtr_n = 1;
    released = cycle;
    while (host_clk !== 1'b1 && cycle < released + 12) step();
    sync_depth = int'(cycle - released) - 2;
    if (sync_depth < 1 || sync_depth > 7) begin
      fail($sformatf("host_clk starts %0d cycles after the reset pins are released", cycle - released));
      sync_depth = 2;
    end
    phase = 2'd0;
    while (!(int_sym_n && int_half_n && int_qtr_n)) step();
    while (phase != 2'd3) step();
    armed = 1;
  endtask

  // runs

  function automatic void fail_in_checks(link_stream s, int codeword, int errors, int erasures);
    int data[DATA_LENGTH];
    codeword_t word;
    for (int k = 0; k < DATA_LENGTH; k++) data[k] = s.results[codeword].delivered[k];
    word = encode(data);
    for (int k = 0; k < CODE_LENGTH; k++) begin
      s.sent[codeword * CODE_LENGTH + k] = word[k];
      s.received[codeword * CODE_LENGTH + k] = word[k];
      s.erased[codeword * CODE_LENGTH + k] = 0;
    end
    s.corrupt(codeword, errors, erasures, DATA_LENGTH);
  endfunction

  task automatic run_workload();
    link_stream s;
    int failed[4];
    int corrected[4];
    int erasures[4];
    int value;
    int decoded;
    int of_class;
    real rate;
    real lowest;
    start();
    for (int n = 0; n < 4; n++) begin
      s = new_link(n, cycle + 1 + n * 37);
      load_case(s, $sformatf("workload_p%0d", n), 14);

      // Two codewords beyond the limit, in other codeword periods on each port. They are sent again
      // with their faults in the check symbols alone, so that the packets and the output load stay
      // as the case has them.
      fail_in_checks(s, 1 + n, 9, 0);
      fail_in_checks(s, 7 + n, 5, 8);
      expect_link(n, s);
      for (int i = 0; i < s.codewords; i++) begin
        failed[n] += s.results[i].failed;
        corrected[n] += s.results[i].failed ? 0 : s.results[i].corrected;
        erasures[n] += s.results[i].erasure_count > 31 ? 31 : s.results[i].erasure_count;
      end
    end
    wait_output(60);

    // codewords whose every byte left intact and in time, over the codewords sent
    lowest = 1.0;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < expected[n].size(); i++) begin
        mark_bad(n, expected[n][i].ready_cycle[0]);
      end
      decoded = 0;
      for (int i = 0; i < links[n].codewords; i++) begin
        decoded += !bad_codeword[n].exists(i);
      end
      rate = real'(decoded) / real'(links[n].codewords);
      if (rate < lowest) lowest = rate;
      expect_register(counter(n, 1), failed[n], "FAILED");
      expect_register(counter(n, 2), corrected[n], "CORRECTED");
      expect_register(counter(n, 3), erasures[n], "ERASURES");
      read_register(counter(n, 0), value);
      if (value < links[n].codewords) begin
        fail($sformatf("port %0d CODEWORDS %0d, at least %0d expected", n, value, links[n].codewords));
      end
    end
    $display("FIGURE decoded_symbols_per_cycle %0.3f", lowest);
    $display("FIGURE top_latency_clk_half %0.1f", latency_worst_alone / 2.0);
    $display("top latency: worst %0d clk_sym cycles, worst without other beats %0d", latency_worst, latency_worst_alone);
    $display("byte that closes its beat: worst %0d clk_sym cycles", closing_worst);
    for (int kind = 0; kind < 3; kind++) begin
      of_class = 0;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < links[n].codewords; i++) of_class += codeword_class(n, links[n].event_cycle(i, 0, 626)) == kind;
      end
      $display("%0d %s codewords: %0d bytes without other beats, %0d to %0d clk_sym cycles after dn_data",
        of_class, class_names[kind], class_bytes[kind], class_lowest[kind], class_worst[kind]);
      if (class_bytes[kind] == 0) begin
        fail($sformatf("bench: no byte of a %s codeword was timed without other beats", class_names[kind]));
      end
    end
  endtask

  task automatic run_decoder_limits();
    link_stream s;
    int failed[4];
    int corrected[4];
    int erasures[4];
    start();
    s = new_link(0, cycle + 1);
    load_case(s, "limits");
    expect_link(0, s);
    for (int n = 1; n < 4; n++) begin
      s = new_link(n, cycle + 1 + 61 * n);
      s.add_traffic(8, 20, 600, 2);
      s.encode_all();
    end
    links[1].corrupt(1, 9, 0);
    links[1].corrupt(2, 0, 16);
    links[1].corrupt(3, 4, 9);
    links[1].corrupt(5, 8, 0, DATA_LENGTH);
    links[2].corrupt(0, 0, 17);
    links[2].corrupt(2, 1, 15);
    links[2].corrupt(4, 9, 0);
    links[2].corrupt(6, 4, 8);
    links[3].corrupt(1, 10, 0);
    links[3].corrupt(3, 2, 12);
    links[3].corrupt(4, 0, 40);
    for (int n = 1; n < 4; n++) expect_link(n, links[n]);
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < links[n].codewords; i++) begin
        failed[n] += links[n].results[i].failed;
        corrected[n] += links[n].results[i].failed ? 0 : links[n].results[i].corrected;
        erasures[n] += links[n].results[i].erasure_count > 31 ? 31 : links[n].results[i].erasure_count;
      end
    end
    wait_output(60);
    for (int n = 0; n < 4; n++) begin
      expect_register(counter(n, 1), failed[n], "FAILED");
      expect_register(counter(n, 2), corrected[n], "CORRECTED");
      expect_register(counter(n, 3), erasures[n], "ERASURES");
    end
  endtask

  task automatic run_link_loss();
    link_stream s;
    int erasures;
    int value;
    start();
    s = new_link(0, cycle + 1);
    load_case(s, "link_loss");
    expect_link(0, s);
    // random symbols under the erasure flags give bursts of short cut packets, which may overflow the descriptors
    s = new_link(2, cycle + 90);
    s.add_traffic(8, 100, 900, 0);
    s.encode_all();
    for (int i = 3; i < 6; i++) s.corrupt(i, 0, 256);
    expect_link(2, s);
    relaxed[2] = 1;
    wait_output(60);
    read_register(counter(2, 5), value);
    if (value != links[2].packets.size() - intact[2]) begin
      fail($sformatf("port 2: DROPPED %0d, but %0d of %0d packets did not arrive whole", value,
        links[2].packets.size() - intact[2], links[2].packets.size()));
    end
    erasures = 0;
    for (int i = 0; i < links[0].codewords; i++) begin
      erasures += links[0].results[i].erasure_count > 31 ? 31 : links[0].results[i].erasure_count;
    end
    expect_register(counter(0, 3), erasures, "ERASURES");
    expect_register(counter(2, 3), 93, "ERASURES");
    expect_register(counter(2, 1), 3, "FAILED");
  endtask

  task automatic add_framing_cases(link_stream s);
    s.add_packet(2);
    s.add_packet(17);
    s.add_idle(5);
    s.add_packet(1025);
    s.add_symbol(TYPE_FIRST, 8'h11);
    s.add_symbol(TYPE_MIDDLE, 8'h22);
    s.add_symbol(TYPE_IDLE, 0);
    s.add_symbol(TYPE_MIDDLE, 8'h33);
    s.add_symbol(TYPE_LAST, 8'h44);
    s.add_symbol(TYPE_FIRST, 8'h55);
    s.add_symbol(TYPE_MIDDLE, 8'h66);
    s.add_symbol(TYPE_FIRST, 8'h77);
    s.add_symbol(TYPE_LAST, 8'h88);
    s.add_packet(40);
    s.add_symbol(TYPE_FIRST, 8'h99);
    s.add_symbol(TYPE_IDLE, 0);
    s.add_packet(2);
    s.add_traffic(1, 2, 40, 2);
  endtask

  // cut packets at both byte-pair alignments
  task automatic add_cut_cases(link_stream s);
    for (int ending = 0; ending < 4; ending++) begin
      if (ending == 2) s.add_idle(1);
      s.add_symbol(TYPE_FIRST, random_below(256));
      for (int i = 0; i < 15; i++) s.add_symbol(TYPE_MIDDLE, random_below(256));
      if (ending % 2 == 1) s.add_idle(1);
      s.add_symbol(TYPE_FIRST, random_below(256));
      for (int i = 0; i < 20; i++) s.add_symbol(TYPE_MIDDLE, random_below(256));
      if (ending % 2 == 1) s.add_idle(1);
    end
    s.add_packet(16);
    s.add_packet(32);
  endtask

  task automatic run_framing();
    link_stream a;
    link_stream early;
    link_stream late;
    link_stream resync;
    longint early_marker;
    longint late_marker;
    longint resync_marker;
    int last_good;
    int value;
    start();
    a = new_link(0, cycle + 1);
    load_case(a, "framing");
    expect_link(0, a);

    // a marker 100 symbols early: nothing of the first stream is delivered
    a = new_link(1, cycle + 20);
    a.add_traffic(6, 2, 300, 2);
    a.encode_all();
    early_marker = a.origin + 256 * 3 - 100;
    early = new();
    early.origin = early_marker;
    early.add_traffic(6, 2, 300, 2);
    early.encode_all();
    expect_link(1, early);

    // two missing markers, then one 100 symbols late
    a = new_link(2, cycle + 40);
    a.add_traffic(6, 2, 300, 2);
    a.encode_all();
    a.no_marker[1] = 1;
    a.no_marker[2] = 1;
    late_marker = a.origin + 256 * 3 + 100;
    late = new();
    late.origin = late_marker;
    late.add_traffic(6, 2, 300, 2);
    late.encode_all();
    expect_link(2, late);

    // resync inside a long packet, which ends as cut
    a = new_link(3, cycle + 60);
    add_framing_cases(a);
    a.add_packet(1000);
    a.encode_all();
    a.corrupt(2, 9, 0);
    last_good = a.codewords - 2;
    expect_link(3, a, 0, last_good);
    resync_marker = a.origin + 256 * (last_good + 16) + 100;
    resync = new();
    resync.origin = resync_marker;
    resync.add_traffic(2, 2, 300, 2);
    resync.encode_all();
    expect_link(3, resync);

    until_cycle(early_marker - 4);
    links[1] = early;
    until_cycle(late_marker - 4);
    links[2] = late;
    until_cycle(resync_marker - 4);
    links[3] = resync;
    wait_output(60);
    expect_register(counter(0, 4), 0, "RESYNCS");
    expect_register(counter(1, 4), 1, "RESYNCS");
    expect_register(counter(2, 4), 1, "RESYNCS");
    expect_register(counter(3, 4), 1, "RESYNCS");
    read_register(counter(3, 1), value);
    if (value != 1) fail($sformatf("port 3 FAILED %0d, expected 1", value));
  endtask

  task automatic run_registers();
    int value;
    int stored;
    int age_max;
    int coincided;
    link_stream s;
    start();

    // reset values
    expect_register('h000, 'h4B460100, "ID");
    expect_register('h001, 'h00000FFF, "CONTROL");
    read_register('h002, age_max);
    if (age_max < 0 || age_max > 15) fail($sformatf("AGE_LIMIT resets to %0d", age_max));
    expect_register('h003, 0, "SCRATCH");
    for (int address = 'h008; address <= 'h00A; address++) expect_register(address, 0, "counter");
    for (int n = 0; n < 4; n++) begin
      for (int offset = 0; offset < 8; offset++) expect_register(counter(n, offset), 0, "counter");
    end

    // every writable register
    write_register('h003, 'hA5C3_0F96, stored);
    if (stored != 'hA5C3_0F96) fail($sformatf("SCRATCH stores %08h", stored));
    expect_register('h003, 'hA5C3_0F96, "SCRATCH");
    write_register('h001, 'hFFFF_F5A3, stored);
    if (stored != 'h0000_05A3) fail($sformatf("CONTROL stores %08h", stored));
    write_register('h001, 'h0000_0FFF, stored);
    write_register('h002, 'hFFFF_FFFF, stored);
    if (stored != age_max) fail($sformatf("AGE_LIMIT stores %0d after writing 15, AGE_MAX is %0d", stored, age_max));
    write_register('h002, 0, stored);
    if (stored != 0) fail($sformatf("AGE_LIMIT stores %0d after writing 0", stored));
    write_register('h002, age_max, stored);
    for (int address = 'h008; address <= 'h00A; address++) begin
      write_register(address, 'h1234_5678 + address, stored);
      if (stored != ('h5678 + address)) fail($sformatf("counter %03h stores %08h", address, stored));
    end
    for (int n = 0; n < 4; n++) begin
      for (int offset = 0; offset < 8; offset++) begin
        write_register(counter(n, offset), 'hFFFF_0000 | (n * 16 + offset + 1) * 'h111, stored);
        expect_register(counter(n, offset), ((n * 16 + offset + 1) * 'h111) & 'hFFFF, "counter");
      end
    end

    // markers on port 0 every 9 cycles resync it each time, which gives a fast counter
    marker_at[0][cycle + 20] = 1;
    for (int i = 0; i < 200; i++) marker_at[0][cycle + 40 + 9 * i] = 1;
    write_register(counter(0, 4), 0, stored);
    coincided = 0;
    for (int i = 0; i < 40; i++) begin
      edges(i % 9);
      write_register(counter(0, 4), 'h100 * i, stored);
      if (stored != 'h100 * i && stored != 'h100 * i + 1) begin
        fail($sformatf("RESYNCS write of %04h during increments stores %04h", 'h100 * i, stored));
      end
      coincided += stored != 'h100 * i;
    end
    $display("writes that met an increment: %0d of 40", coincided);
    if (coincided == 0) fail("bench: no write met an increment");
    marker_at[0].delete();
    edges(40);

    // wrap, with markers away from position 0 of the alignment that the first one sets
    marker_at[0][cycle + 20] = 1;
    edges(60);
    write_register(counter(0, 4), 'hFFFE, stored);
    for (int i = 0; i < 3; i++) marker_at[0][cycle + 20 + 100 * i] = 1;
    edges(260);
    expect_register(counter(0, 4), 1, "RESYNCS after wrap");
    check_scan_mode();
  endtask

  // shift mode clocks and resets
  task automatic check_scan_mode();
    logic ready_before;
    armed = 0;
    scan_clock_on = 0;
    edges(4);
    ready_before = s_axis_tready;
    scan_mode = 1;
    scan_en = 1;
    #5;
    rst_half_n = 0;
    #5;
    if (ready_before !== 1'b1 || m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0) begin
      fail($sformatf("rst_half_n in shift mode: s_axis_tready %b before and %b after, m_axis_tvalid %b",
        ready_before, s_axis_tready, m_axis_tvalid));
    end
    rst_sym_n = 0;
    rst_qtr_n = 0;
    scan_clock_on = 1;
    repeat (2) @(posedge clk_scan);
    for (int i = 0; i < 4; i++) begin
      @(posedge clk_scan);
      #1;
      if (host_clk !== 1'b1) fail("host_clk does not follow clk_scan in shift mode");
      for (int n = 0; n < 4; n++) begin
        if (tx_clk[n] !== 1'b1) fail($sformatf("phy%0d_tx_clk does not follow clk_scan in shift mode", n));
      end
      @(negedge clk_scan);
      #1;
      if (host_clk !== 1'b0) fail("host_clk does not follow clk_scan in shift mode");
      for (int n = 0; n < 4; n++) begin
        if (tx_clk[n] !== 1'b0) fail($sformatf("phy%0d_tx_clk does not follow clk_scan in shift mode", n));
      end
    end
  endtask

  task automatic run_config_errors();
    int status;
    int data;
    int word;
    int stored;
    int malformed;
    int first_tag;
    int expected_data;
    int words_before;
    int responses_before;
    longint stop;
    start();
    write_register('h003, 'h0BAD_CAFE, stored);
    malformed = 0;

    // each status, and the order of the checks
    config_send(3, 'h003, 0);
    config_result(status, data, word);
    if (status != 1 || data != 0) fail($sformatf("unknown opcode: status %0d data %08h", status, data));
    config_send(2, 'h003, 'h1111_1111, 3);
    config_result(status, data, word);
    if (status != 2) fail($sformatf("write of three words: status %0d", status));
    config_send(2, 'h003, 0, 1);
    config_result(status, data, word);
    if (status != 2) fail($sformatf("write of one word: status %0d", status));
    config_send(1, 'h003, 0, 2);
    config_result(status, data, word);
    if (status != 2) fail($sformatf("read of two words: status %0d", status));
    config_send(7, 'h003, 0, 2);
    config_result(status, data, word);
    if (status != 2) fail($sformatf("unknown opcode in two words: status %0d", status));
    config_send(2, 'h003, 'h2222_2222, 2, 1);
    config_result(status, data, word);
    if (status != 3) fail($sformatf("bad keep: status %0d", status));
    config_send(2, 'h003, 'h2222_2222, 3, 0);
    config_result(status, data, word);
    if (status != 3) fail($sformatf("bad keep and bad length: status %0d", status));
    config_send(1, 'h005, 0);
    config_result(status, data, word);
    if (status != 4) fail($sformatf("unmapped 005: status %0d", status));
    config_send(1, 'h04F, 0);
    config_result(status, data, word);
    if (status != 4) fail($sformatf("unmapped 04F: status %0d", status));
    config_send(2, 'h100, 1);
    config_result(status, data, word);
    if (status != 4) fail($sformatf("unmapped 100: status %0d", status));
    config_send(2, 'h000, 1);
    config_result(status, data, word);
    if (status != 5 || data != 0) fail($sformatf("write to ID: status %0d data %08h", status, data));
    malformed = 11;
    expect_register('h003, 'h0BAD_CAFE, "SCRATCH after malformed writes");
    expect_register('h000, 'h4B460100, "ID");
    expect_register('h008, malformed, "CFG_MALFORMED");

    // tdest 5 to 7 are discarded
    void'(send_uplink(5, 12, 0));
    void'(send_uplink(6, 1, 0));
    void'(send_uplink(7, 40, 0));
    expect_register('h00A, 3, "TDEST_INVALID");

    // six requests are answered while the output is blocked, and the first beat of a seventh waits
    ready_hold_low = 1;
    edges(4);
    first_tag = tag;
    for (int i = 0; i < 6; i++) config_send(1, 'h003, 0);
    config_send(2, 'h003, 'h600D_F00D);
    config_send(1, 'h003, 0);
    edges(200);
    if (host_words.size() != 2) begin
      fail($sformatf("%0d of 9 request words accepted while the output is blocked, expected 7", 9 - host_words.size()));
    end
    if (s_axis_tready !== 1'b0) fail("s_axis_tready high with six answers waiting");
    if (m_axis_tvalid !== 1'b1 || m_axis_tdest !== 3'd4) fail("no response offered while the output is blocked");
    words_before = words_taken;
    responses_before = response_edges.size();
    ready_hold_low = 0;
    stop = cycle + 4000;
    while (words_taken == words_before && cycle < stop) begin
      step();
    end
    if (response_edges.size() == responses_before || response_edges[responses_before] > word_edge) begin
      fail("request word taken before a response left the blocked output");
    end
    for (int i = 0; i < 8; i++) begin
      config_result(status, data, word);
      expected_data = i < 6 ? 'h0BAD_CAFE : 'h600D_F00D;
      if (status != 0 || data != expected_data || word[23:16] != ((first_tag + i) & 'hFF)) begin
        fail($sformatf("queued request %0d: status %0d data %08h tag %02h", i, status, data, word[23:16]));
      end
    end
    expect_register('h008, malformed, "CFG_MALFORMED");
  endtask

  task automatic run_uplink();
    int stored;
    int id;
    start();
    void'(send_uplink(0, 40, 10));
    void'(send_uplink(1, 9, 30));
    void'(send_uplink(2, 1, 0));
    void'(send_uplink(3, 2, 0));
    void'(send_uplink(0, 6, 100));
    void'(send_uplink(1, 17, 0));
    void'(send_uplink(2, 300, 5));
    void'(send_uplink(3, 33, 0));
    wait_uplink(20000);

    // a long packet to port 3 fills its fifo and holds the stream, head of line
    void'(send_uplink(3, 600, 0));
    void'(send_uplink(0, 20, 0));
    edges(400);
    if (host_words.size() == 0) fail("packet behind a full fifo was not held back");
    if (monitors[0].expected.size() > 0 || monitors[0].in_packet) fail("packet behind a full fifo already sent");
    wait_uplink(20000);

    // host pause inside a packet
    id = send_uplink(1, 60, 0);
    host_packets[id].cut = 1;
    host_words[host_words.size() - 10].gap = 300;
    void'(send_uplink(1, 30, 0));
    wait_uplink(20000);
    if (monitors[1].tolerate_cut) fail("packet with a host pause inside it was not cut on phy1");

    // port 3 stopped: a short packet waits in its fifo until the port is started again
    write_register('h001, 'h0000_0F7F, stored);
    monitors[3].data_symbols = 0;
    void'(send_uplink(3, 8, 0));
    edges(2000);
    if (monitors[3].data_symbols != 0) fail("data symbols on phy3 while its tx_enable is 0");
    if (host_words.size() != 0) fail("short packet to a stopped port not accepted into its fifo");
    write_register('h001, 'h0000_0FFF, stored);
    wait_uplink(20000);

    // long packets, and one cut after its 1024th byte on each port
    void'(send_uplink(1, 1025, 0));
    void'(send_uplink(2, 1024, 0));
    void'(send_uplink(1, 2, 0));
    void'(send_uplink(0, 1100, 0));
    void'(send_uplink(2, 1030, 0));
    void'(send_uplink(3, 1026, 0));
    wait_uplink(40000);
    for (int n = 0; n < 4; n++) begin
      expect_register(counter(n, 7), up_malformed[n], $sformatf("UP_MALFORMED port %0d", n));
    end
  endtask

  task automatic run_latency_age();
    link_stream s;
    int age_max;
    int stored;
    longint quiet;
    longint origin;
    start();
    read_register('h002, age_max);
    age_limit_now = age_max;

    // Each codeword holds the tail of a packet across the check symbols, a quiet gap and three
    // packets. The middle packet has an odd length, so one of the two packet boundaries falls inside
    // a byte pair and the other between two pairs. The ports take turns, so that every beat is timed
    // without other beats between.
    origin = cycle + 1;
    for (int n = 0; n < 4; n++) begin
      s = new_link(n, origin);
      s.add_packet(40);
      for (int setting = 0; setting <= age_max + 1; setting++) begin
        s.add_idle(100);
        s.add_packet(40 + setting);
        s.add_packet(39);
        s.add_packet(61 - setting);
      end
      s.add_idle(100);
      s.pad_codeword();
      s.encode_all();
      expect_link(n, s);
      origin += s.codewords * CODE_LENGTH;
    end

    // a setting changes while the port's output is quiet
    for (int n = 0; n < 4; n++) begin
      for (int setting = 0; setting <= age_max; setting++) begin
        quiet = links[n].event_cycle(setting, 40, 626) + 24;
        until_cycle(quiet);
        write_register('h002, setting, stored);
        age_limit_now = stored;
        if (stored != setting) fail($sformatf("AGE_LIMIT stores %0d, %0d written", stored, setting));
        if (cycle > links[n].event_cycle(setting, 140, 626)) fail("bench: AGE_LIMIT write came late");
      end
    end
    wait_output(60);

    // every port and setting saw aged beats behind a packet end in both byte-pair positions
    for (int n = 0; n < 4; n++) begin
      for (int setting = 0; setting <= age_max; setting++) begin
        $display("tdest %0d, AGE_LIMIT %0d: aged beats timed %0d %s, %0d %s, %0d %s", n, setting,
          aged_cases[n][setting][0], aged_case_names[0], aged_cases[n][setting][1], aged_case_names[1],
          aged_cases[n][setting][2], aged_case_names[2]);
        for (int kind = 0; kind < 3; kind++) begin
          if (aged_cases[n][setting][kind] == 0) begin
            fail($sformatf("bench: tdest %0d has no aged beat at AGE_LIMIT %0d %s", n, setting, aged_case_names[kind]));
          end
        end
      end
    end
    $display("aged beats with the first byte in an even phase %0d, in an odd phase %0d", aged_by_parity[0], aged_by_parity[1]);
    if (aged_by_parity[0] == 0 || aged_by_parity[1] == 0) fail("bench: aged beats timed at one byte-pair alignment only");
    $display("FIGURE top_latency_clk_half %0.1f", latency_worst_alone / 2.0);
    $display("AGE_MAX %0d, worst top latency %0d clk_sym cycles", age_max, latency_worst_alone);
    $display("byte that closes its beat: worst %0d clk_sym cycles", closing_worst);
  endtask

  task automatic run_backpressure();
    link_stream s;
    int dropped[4];
    int total;
    start();
    relaxed = '{1, 1, 1, 1};
    check_latency = 0;
    for (int n = 0; n < 4; n++) begin
      s = new_link(n, cycle + 1 + 23 * n);
      add_cut_cases(s);
      if (n == 0) begin
        for (int i = 0; i < 300; i++) begin
          s.add_packet(2);
          s.add_idle(1);
        end
      end else if (n == 1) begin
        for (int i = 0; i < 150; i++) s.add_packet(17);
      end else if (n == 2) begin
        for (int i = 0; i < 5; i++) s.add_packet(1024);
      end else begin
        s.add_traffic(20, 2, 1024, 0);
      end
      s.pad_codeword();
      s.encode_all();
      expect_link(n, s);
    end
    ready_hold_low = 1;
    until_cycle(links[0].origin + STRUCTURAL_DELAY + 626 + 256 * 18);
    ready_random = 1;
    ready_hold_low = 0;
    wait_output(4000);
    ready_random = 0;
    edges(400);
    for (int n = 0; n < 4; n++) begin
      total = links[n].packets.size();
      read_register(counter(n, 5), dropped[n]);
      $display("port %0d: %0d packets, %0d intact, %0d cut, DROPPED %0d", n, total, intact[n], cut_packets[n], dropped[n]);
      if (dropped[n] != total - intact[n]) begin
        fail($sformatf("port %0d: DROPPED %0d, but %0d of %0d packets did not arrive whole", n, dropped[n], total - intact[n], total));
      end
    end
    if (dropped[0] == 0 || dropped[2] == 0) begin
      fail("back-pressure never filled the descriptor queue or the buffer");
    end
  endtask

  // Loads at line rate with m_axis_tready high, each for 12 codeword periods: four ports of two-byte
  // packets back to back, two such ports beside two idle ones, and four ports of four-byte packets.
  // Nine idle codewords follow each load, so that even full buffers drain before DROPPED is read.
  localparam int LOAD_CODEWORDS = 12;
  localparam int DRAIN_CODEWORDS = 9;

  function automatic longint last_byte_ready(packet_record packet);
    return packet.ready_cycle[packet.ready_cycle.size() - 1];
  endfunction

  task automatic run_line_rate();
    link_stream s;
    string load_names[4] = '{"four ports of two-byte packets", "two ports of two-byte packets and two idle",
                             "four ports of four-byte packets", "four ports of 2 to 12 bytes with failed codewords"};
    int length;
    int sent[4][4];
    int first_symbol;
    int failing[2];
    int flagged_sent[4];
    int flagged_before[4];
    int packed_before[4];
    int dropped[4];
    int dropped_before[4];
    int missing_before[4];
    int intact_before[4];
    int load_missing;
    int load_dropped;
    int load_sent;
    longint load_end;
    longint next_load;
    longint quiet_since;
    start();
    ordered = '{1, 1, 1, 1};
    for (int n = 0; n < 4; n++) begin
      s = new_link(n, cycle + 1 + 5 * n);
      for (int load = 0; load < 4; load++) begin
        length = load == 2 ? 4 : 2;
        if (load == 1 && n >= 2) begin
          s.add_idle(LOAD_CODEWORDS * DATA_LENGTH);
        end else if (load == 3) begin
          first_symbol = s.data.size();
          s.add_traffic(LOAD_CODEWORDS, 2, 12, 0);
          for (int i = first_symbol; i < s.data.size(); i++) sent[load][n] += s.data[i] >> 8 == TYPE_FIRST;
        end else begin
          for (int i = 0; i < LOAD_CODEWORDS * DATA_LENGTH / length; i++) s.add_packet(length);
          sent[load][n] = LOAD_CODEWORDS * DATA_LENGTH / length;
        end
        s.add_idle(DRAIN_CODEWORDS * DATA_LENGTH);
      end
      s.encode_all();

      // Two codewords of the last load fail on nine errors in their check symbols, so that their
      // packets end flagged while the bytes and the output load stay as sent.
      failing = '{3 * (LOAD_CODEWORDS + DRAIN_CODEWORDS) + 2 + n, 3 * (LOAD_CODEWORDS + DRAIN_CODEWORDS) + 7 + n};
      foreach (failing[i]) s.corrupt(failing[i], 9, 0, DATA_LENGTH);
      expect_link(n, s);
      foreach (failing[i]) begin
        if (!s.results[failing[i]].failed) fail($sformatf("bench: codeword %0d of port %0d decodes", failing[i], n));
      end
      flagged_sent[n] = 0;
      foreach (s.packets[i]) flagged_sent[n] += s.packets[i].tuser;
      dropped_before[n] = 0;
    end

    for (int load = 0; load < 4; load++) begin
      load_end = links[3].event_cycle(load * (LOAD_CODEWORDS + DRAIN_CODEWORDS) + LOAD_CODEWORDS, 0, 626);
      next_load = links[0].event_cycle((load + 1) * (LOAD_CODEWORDS + DRAIN_CODEWORDS), 0, 626);
      for (int n = 0; n < 4; n++) begin
        missing_before[n] = missing[n];
        intact_before[n] = intact[n];
        flagged_before[n] = flagged_whole[n];
        packed_before[n] = flagged_packed_beats[n];
      end

      // wait until the port beats stop, then count what never came
      until_cycle(load_end + 60);
      quiet_since = cycle;
      while (cycle < quiet_since + 100 && cycle < next_load - 600) begin
        step();
        for (int n = 0; n < 4; n++) begin
          if (previous_beat[n] > quiet_since) quiet_since = previous_beat[n];
        end
      end
      for (int n = 0; n < 4; n++) begin
        while (expected[n].size() > 0 && last_byte_ready(expected[n][0]) < load_end) begin
          void'(expected[n].pop_front());
          missing[n]++;
        end
        if (partial[n].size() > 0 || holding[n]) begin
          fail($sformatf("tdest %0d: packet still open %0d cycles after the load", n, cycle - load_end));
        end
        read_register(counter(n, 5), dropped[n]);
      end
      if (cycle >= next_load) fail("bench: DROPPED read after the next load began");

      load_missing = 0;
      load_dropped = 0;
      load_sent = 0;
      for (int n = 0; n < 4; n++) begin
        $display("%s: port %0d: %0d packets, %0d whole, %0d missing, DROPPED %0d, %0d bytes late", load_names[load], n,
          sent[load][n], intact[n] - intact_before[n], missing[n] - missing_before[n], dropped[n] - dropped_before[n], late_bytes[n]);

        // one error a port and load, so that every load is still reported
        if (intact[n] - intact_before[n] != sent[load][n] || dropped[n] != dropped_before[n] || late_bytes[n] > 0) begin
          fail($sformatf("%s: tdest %0d delivered %0d of %0d packets whole, DROPPED counts %0d, %0d bytes late%s",
            load_names[load], n, intact[n] - intact_before[n], sent[load][n], dropped[n] - dropped_before[n], late_bytes[n],
            late_bytes[n] > 0 ? {", first: ", first_late[n]} : ""));
        end
        // every flagged packet whole, and error bits seen in packed beats
        if (load == 3) begin
          $display("%s: port %0d: %0d flagged packets, %0d whole, %0d packed beats with error bits", load_names[load], n,
            flagged_sent[n], flagged_whole[n] - flagged_before[n], flagged_packed_beats[n] - packed_before[n]);
          if (flagged_whole[n] - flagged_before[n] != flagged_sent[n] || flagged_packed_beats[n] == packed_before[n]) begin
            fail($sformatf("%s: tdest %0d delivered %0d of %0d flagged packets whole, in %0d packed beats with error bits",
              load_names[load], n, flagged_whole[n] - flagged_before[n], flagged_sent[n], flagged_packed_beats[n] - packed_before[n]));
          end
        end
        load_missing += missing[n] - missing_before[n];
        load_dropped += dropped[n] - dropped_before[n];
        load_sent += sent[load][n];
        dropped_before[n] = dropped[n];
        late_bytes[n] = 0;
      end
      $display("%s: %0d of %0d packets missing, %0d counted in DROPPED", load_names[load], load_missing, load_sent, load_dropped);
    end
    $display("top latency: worst %0d clk_sym cycles, worst without other beats %0d", latency_worst, latency_worst_alone);
    $display("byte that closes its beat: worst %0d clk_sym cycles", closing_worst);
  endtask

  // The line-rate load of packets of 2 to 12 bytes with failed codewords, rebuilt only from what the
  // interconnect passes on. Every packet must arrive whole with its error bit, after packed beats with
  // error bits have crossed it.
  localparam int INTERCONNECT_CODEWORDS = 24;

  task automatic run_line_rate_interconnect();
    link_stream s;
    int sent[4];
    int flagged_sent[4];
    int failing[4];
    int dropped[4];
    start();
    ordered = '{1, 1, 1, 1};
    for (int n = 0; n < 4; n++) begin
      s = new_link(n, cycle + 1 + 5 * n);
      s.add_traffic(INTERCONNECT_CODEWORDS, 2, 12, 0);
      s.encode_all();

      // nine errors in the check symbols, so the packets end flagged with their bytes as sent
      failing = '{2 + n, 7 + n, 12 + n, 17 + n};
      foreach (failing[i]) s.corrupt(failing[i], 9, 0, DATA_LENGTH);
      expect_link(n, s);
      foreach (failing[i]) begin
        if (!s.results[failing[i]].failed) fail($sformatf("bench: codeword %0d of port %0d decodes", failing[i], n));
      end
      sent[n] = s.packets.size();
      flagged_sent[n] = 0;
      foreach (s.packets[i]) flagged_sent[n] += s.packets[i].tuser;
    end
    wait_output(60);

    for (int n = 0; n < 4; n++) begin
      read_register(counter(n, 5), dropped[n]);
      $display("port %0d: %0d packets, %0d whole, %0d missing, %0d of %0d flagged whole, DROPPED %0d, %0d bytes late",
        n, sent[n], intact[n], missing[n], flagged_whole[n], flagged_sent[n], dropped[n], late_bytes[n]);
      $display("port %0d: %0d packed beats, %0d with error bits", n, packed_beats[n], flagged_packed_beats[n]);
      if (intact[n] != sent[n] || flagged_whole[n] != flagged_sent[n] || dropped[n] != 0 || late_bytes[n] > 0) begin
        fail($sformatf("tdest %0d: %0d of %0d packets whole, %0d of %0d flagged packets whole, DROPPED %0d, %0d bytes late%s",
          n, intact[n], sent[n], flagged_whole[n], flagged_sent[n], dropped[n], late_bytes[n],
          late_bytes[n] > 0 ? {", first: ", first_late[n]} : ""));
      end
      if (flagged_packed_beats[n] == 0) fail($sformatf("bench: no packed beat with error bits on tdest %0d", n));
    end
    $display("transfers packed by the interconnect %0d", packed_transfers);
    if (packed_transfers == 0) fail("bench: the interconnect packed no transfer");
  endtask

  // Short packets while the output is blocked and then released. Whatever is dropped is counted and
  // whatever arrives is exact. After the queues have drained, a stretch at line rate loses nothing.
  task automatic run_short_backpressure();
    link_stream s;
    int dropped[4];
    int total;
    int dropped_sum;
    longint tail_start;
    int tail_first[4];
    start();
    relaxed = '{1, 1, 1, 1};
    check_latency = 0;
    for (int n = 0; n < 4; n++) begin
      s = new_link(n, cycle + 1 + 13 * n);
      s.add_traffic(2, 2, 5, n % 2);

      // cut by a first byte, and by an idle symbol
      for (int i = 0; i < 4; i++) begin
        s.add_symbol(TYPE_FIRST, random_below(256));
        s.add_symbol(TYPE_MIDDLE, random_below(256));
        s.add_symbol(TYPE_FIRST, random_below(256));
        s.add_symbol(TYPE_LAST, random_below(256));
        s.add_packet(3);
        s.add_symbol(TYPE_FIRST, random_below(256));
        s.add_symbol(TYPE_MIDDLE, random_below(256));
        s.add_idle(1);
        s.add_packet(2);
      end
      s.add_traffic(3, 2, 5, 0);
      s.add_idle(DRAIN_CODEWORDS * DATA_LENGTH);
      s.add_traffic(2, 2, 5, 0);
      s.encode_all();
      if (n % 2 == 1) s.corrupt(1, 9, 0);
      expect_link(n, s);
    end
    tail_start = links[0].event_cycle(6 + DRAIN_CODEWORDS, 0, 626) - 1;
    for (int n = 0; n < 4; n++) begin
      tail_first[n] = links[n].packets.size();
      foreach (links[n].packets[i]) begin
        if (tail_first[n] == links[n].packets.size() && links[n].packets[i].ready_cycle[0] > tail_start) tail_first[n] = i;
      end
    end
    ready_hold_low = 1;
    until_cycle(links[0].event_cycle(3, 0, 626));
    ready_hold_low = 0;
    wait_output(200);
    dropped_sum = 0;
    for (int n = 0; n < 4; n++) begin
      total = links[n].packets.size();
      read_register(counter(n, 5), dropped[n]);
      dropped_sum += dropped[n];
      $display("port %0d: %0d packets, %0d intact, %0d cut, DROPPED %0d", n, total, intact[n], cut_packets[n], dropped[n]);
      if (dropped[n] != total - intact[n]) begin
        fail($sformatf("port %0d: DROPPED %0d, but %0d of %0d packets did not arrive whole", n, dropped[n], total - intact[n], total));
      end
      for (int i = tail_first[n]; i < total; i++) begin
        if (!matched_whole[n].exists(i)) begin
          fail($sformatf("tdest %0d: packet %0d of the stretch after the drain not delivered whole", n, i));
          break;
        end
      end
      if (total - tail_first[n] < 100) fail($sformatf("bench: %0d packets on port %0d after the drain", total - tail_first[n], n));
    end
    if (dropped_sum == 0) fail("back-pressure dropped no packet");
  endtask

  // resets in traffic, both directions
  task automatic reset_traffic(int which);
    link_stream s;
    int first_new[4];
    int status;
    int data;
    int word;
    int value;
    start();
    relaxed = '{1, 1, 1, 1};
    check_latency = 0;
    if (which == 2) relaxed = '{0, 0, 0, 0};
    for (int n = 0; n < 4; n++) begin
      s = new_link(n, cycle + 1 + 17 * n);
      s.add_traffic(which == 2 ? 8 : 6, 2, 700, 3);
      s.encode_all();
      for (int i = 0; i < s.codewords; i++) s.corrupt_random(i);
      expect_link(n, s);
    end
    for (int i = 0; i < 6; i++) void'(send_uplink(i % 4, random_range(2, 200), 5));
    until_cycle(links[0].origin + STRUCTURAL_DELAY + 626 + 256 * 2 + 90);
    void'(send_uplink(2, 900, 0));
    edges(60);
    if (open_dest != 2) fail("bench: host not inside the packet to port 2 at the reset");
    pulse_pin(which, 9);

    // new links with a marker in the first cycle after the release
    if (which != 2) begin
      for (int n = 0; n < 4; n++) begin
        s = new_link(n, release_edge[which] + 1);
        s.add_packet(60 + n);
        s.add_traffic(2, 2, 300, 3);
        s.encode_all();
        first_new[n] = expected[n].size();
        expect_link(n, s);
      end
    end
    void'(send_uplink(0, 30, 0));
    config_send(1, 'h003, 0);
    config_result(status, data, word);
    if (status != 0) fail($sformatf("read after the reset: status %0d", status));
    wait_uplink(20000);
    wait_output(60);
    if (which != 2) begin
      for (int n = 0; n < 4; n++) begin
        if (!matched_whole[n].exists(first_new[n])) begin
          fail($sformatf("tdest %0d: first packet after the release not delivered whole", n));
        end
      end
    end
    read_register(counter(2, 6), value);
    if (value != (which == 1 ? 0 : 1)) fail($sformatf("UP_DISCARDED of port 2 is %0d, expected %0d", value, which == 1 ? 0 : 1));
    for (int n = 0; n < 4; n++) begin
      if (expect_closing[n]) fail($sformatf("tdest %0d: no closing beat after rst_sym_n", n));
    end

    // a configuration packet cut by rst_sym_n is discarded after the release and counted
    if (which == 0) begin
      config_send(1, 'h003, 0, 400);
      edges(40);
      if (open_dest != 4) fail("bench: host not inside the configuration packet at the reset");
      pulse_pin(0, 9);
      wait_host_idle(4000);
      edges(40);
      responses_status.delete();
      responses_data.delete();
      responses_word.delete();
      expect_register('h009, 1, "CFG_DISCARDED");
      expect_register('h008, 0, "CFG_MALFORMED");

      // rst_sym_n with every port inside a packet and reads streaming
      for (int n = 0; n < 4; n++) begin
        s = new_link(n, cycle + 1 + 5 * n);
        for (int i = 0; i < 3; i++) s.add_packet(700);
        s.pad_codeword();
        s.encode_all();
        expect_link(n, s);
      end
      until_cycle(links[3].origin + STRUCTURAL_DELAY + 626 + 256 + 60);
      for (int i = 0; i < 60; i++) config_send(1, 'h000, 0);
      edges(30);
      for (int n = 0; n < 4; n++) begin
        if (!open[n]) fail($sformatf("bench: tdest %0d not inside a packet at the reset", n));
      end
      pulse_pin(0, 9);
      wait_host_idle(4000);
      edges(60);
      responses_status.delete();
      responses_data.delete();
      responses_word.delete();
      expect_register('h000, 'h4B460100, "ID");
      expect_register('h008, 0, "CFG_MALFORMED");
      for (int n = 0; n < 4; n++) begin
        if (expect_closing[n]) fail($sformatf("tdest %0d: no closing beat after rst_sym_n", n));
      end
    end

    if (which != 2) reset_in_short_packets(which);
  endtask

  // The reset falls in a run of first bytes, each of which cuts the packet before it, between
  // stretches of two-byte packets. Both bytes of the pair that clk_half captured last before the
  // reset are then first bytes. Nothing of that pair may leave after the release, and no packet may
  // open from it.
  task automatic reset_in_short_packets(int which);
    link_stream s;
    int stretch_first[4];
    int stretch_end[4];
    int first_new[4];
    int delivered;
    for (int n = 0; n < 4; n++) begin
      s = new_link(n, cycle + 1 + 3 * n);
      stretch_first[n] = expected[n].size();
      for (int i = 0; i < 40; i++) s.add_packet(2);
      for (int i = 0; i < 50; i++) s.add_symbol(TYPE_FIRST, random_below(256));
      for (int i = 0; i < 55; i++) s.add_packet(2);
      s.encode_all();
      expect_link(n, s);
      stretch_end[n] = expected[n].size();
    end
    until_cycle(links[0].event_cycle(0, 100, 626));

    // The pins change in a phase 2 and a phase 3 cycle. The reset model takes the synchronizer depth
    // that rst_sym_n showed at power-up, and a rst_half_n pin released in a phase 0 cycle reaches the
    // design one phase 3 edge before the model, because its path is one register shorter.
    while (phase != 2'd1) step();
    pulse_pin(which, 9);
    for (int n = 0; n < 4; n++) begin
      if (assert_edge[1] - 4 < links[n].event_cycle(0, 80, 626) || assert_edge[1] > links[n].event_cycle(0, 130, 626)) begin
        fail($sformatf("bench: reset of cycle %0d outside the first bytes of port %0d", assert_edge[1], n));
      end
    end

    for (int n = 0; n < 4; n++) begin
      s = new_link(n, release_edge[which] + 1);
      s.add_packet(60 + n);
      s.add_traffic(1, 2, 300, 3);
      s.encode_all();
      first_new[n] = expected[n].size();
      expect_link(n, s);
    end
    wait_output(60);
    for (int n = 0; n < 4; n++) begin
      delivered = 0;
      for (int i = stretch_first[n]; i < stretch_end[n]; i++) delivered += matched_whole[n].exists(i);
      $display("tdest %0d: %0d packets delivered whole before the reset", n, delivered);
      if (delivered < 20) fail($sformatf("bench: tdest %0d delivered %0d packets before the reset", n, delivered));
      if (!matched_whole[n].exists(first_new[n])) begin
        fail($sformatf("tdest %0d: first packet after the reset in the run of first bytes not delivered whole", n));
      end
    end
  endtask

  // rst_sym_n in the execute cycle of a read
  // Each trial moves the pin one clk_sym edge later against the request, so that in some trial the reset
  // takes effect at the phase 3 edge inside the execute cycle. The cut read may be answered once or not
  // at all, and no other response may appear.
  task automatic reset_in_execute();
    int request;
    int follow;
    int taken_before;
    int hits;
    int answered;
    int found;
    int cut_answers;
    longint stop;
    hits = 0;
    answered = 0;
    for (int offset = 0; offset < 8; offset++) begin
      wait_host_idle(4000);
      edges(20);
      responses_status.delete();
      responses_data.delete();
      responses_word.delete();
      while (phase != 2'd1) step();

      taken_before = words_taken;
      request = (32'h01 << 24) | ((tag & 'hFF) << 16);
      config_send(1, 'h000, 0);
      edges(offset);
      pulse_pin(0, 9);
      if (words_taken > taken_before && last_assert[0] == word_edge + 3) hits++;

      follow = (32'h01 << 24) | ((tag & 'hFF) << 16) | 'h008;
      config_send(1, 'h008, 0);
      stop = cycle + 4000;
      found = 0;
      while (!found && cycle < stop) begin
        step();
        foreach (responses_word[i]) found |= responses_word[i] == follow;
      end
      if (!found) fail($sformatf("rst_sym_n at offset %0d: no response to the read after the release", offset));

      cut_answers = 0;
      foreach (responses_word[i]) begin
        if (responses_word[i] == follow) begin
          if (responses_status[i] != 0 || responses_data[i] != 0) begin
            fail($sformatf("rst_sym_n at offset %0d: CFG_MALFORMED read after the release gives status %0d, data %08h",
              offset, responses_status[i], responses_data[i]));
          end
        end else if (responses_word[i] == request) begin
          cut_answers++;
          if (cut_answers > 1) fail($sformatf("rst_sym_n at offset %0d: read cut by the reset answered twice", offset));
          if (responses_status[i] != 0 || responses_data[i] != 'h4B460100) begin
            fail($sformatf("rst_sym_n at offset %0d: read of ID cut by the reset answered with status %0d, data %08h",
              offset, responses_status[i], responses_data[i]));
          end
        end else begin
          fail($sformatf("rst_sym_n at offset %0d: response with word %08h, status %0d, data %08h, to no request sent",
            offset, responses_word[i], responses_status[i], responses_data[i]));
        end
      end
      answered += cut_answers;
    end
    $display("rst_sym_n in the execute cycle of a read: %0d of 8 trials, cut reads answered %0d", hits, answered);
    if (hits == 0) fail("bench: no reset met the execute cycle of a read");
  endtask

  // shift mode straight out of reset, then the power-up reset and traffic
  localparam int SHIFT_CYCLES = 256;

  function automatic void check_shift_clocks(logic level);
    if (host_clk !== level) fail($sformatf("host_clk is %b with clk_scan %b in shift mode", host_clk, level));
    for (int n = 0; n < 4; n++) begin
      if (tx_clk[n] !== level) fail($sformatf("phy%0d_tx_clk is %b with clk_scan %b in shift mode", n, tx_clk[n], level));
    end
  endfunction

  task automatic run_scan_entry();
    link_stream s;
    int value;
    scan_mode = 1;
    scan_en = 1;
    sym_at_scan_rate = 1;
    rst_sym_n = 0;
    rst_half_n = 0;
    rst_qtr_n = 0;
    repeat (16) @(negedge clk_scan);
    rst_sym_n = 1;
    rst_half_n = 1;
    rst_qtr_n = 1;

    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      @(negedge clk_scan);
      scan_in = 20'(next_random());
      #1;
      check_shift_clocks(1'b0);
      @(posedge clk_scan);
      #1;
      check_shift_clocks(1'b1);
    end

    // clk_scan stops low before the mode pins fall
    @(negedge clk_scan);
    scan_clock_on = 0;
    scan_en = 0;
    #20;
    scan_mode = 0;
    sym_at_scan_rate = 0;
    start(0);

    for (int n = 0; n < 4; n++) begin
      s = new_link(n, cycle + 1 + 29 * n);
      s.add_traffic(3, 2, 300, 2);
      s.encode_all();
      for (int i = 0; i < s.codewords; i++) s.corrupt_random(i);
      expect_link(n, s);
      void'(send_uplink(n, random_range(2, 60), 0));
    end
    wait_uplink(20000);
    wait_output(60);
    expect_register('h000, 'h4B460100, "ID");
    for (int n = 0; n < 4; n++) begin
      expect_register(counter(n, 1), 0, "FAILED");
      read_register(counter(n, 0), value);
      if (value < links[n].codewords) begin
        fail($sformatf("port %0d CODEWORDS %0d, at least %0d expected", n, value, links[n].codewords));
      end
    end
  endtask

  // leaving shift mode
  // Scan mode holds the root reset request, so after scan_mode falls the divided clocks stay stopped low
  // until the request has passed the two-flop synchronizer, and then start together at a phase 0 edge.
  always @(negedge scan_mode) begin
    int start_edge;
    logic [4:0] level[11];
    for (int count = 1; count <= 10; count++) begin
      @(posedge clk_sym);
      #(period_ns / 8.0);
      level[count] = {tx_clk[3], tx_clk[2], tx_clk[1], tx_clk[0], host_clk};
    end
    for (int count = 1; count <= 3; count++) begin
      if (level[count] !== 5'b0) begin
        fail($sformatf("clk_sym edge %0d after scan_mode fell: host_clk and phy tx clocks %b, not stopped low", count, level[count]));
      end
    end
    start_edge = 0;
    for (int count = 4; count <= 8 && start_edge == 0; count++) begin
      if (level[count] !== 5'b0) start_edge = count;
    end
    if (start_edge == 0) begin
      fail("divided clocks not started within 8 clk_sym edges after scan_mode fell");
    end else if (level[start_edge] !== 5'b11111 || level[start_edge + 1] !== 5'b11110 || level[start_edge + 2] !== 5'b00001) begin
      fail($sformatf("divided clocks start after scan_mode fell with %b, %b, %b, not a phase 0, 1 and 2",
        level[start_edge], level[start_edge + 1], level[start_edge + 2]));
    end
  end

  // minimal power-up reset
  // The divider and the reset registers must start from a random state, so that the forwarded clocks
  // run before any reset. Alignment 0 drops the pins just after the clk_sym edge at which host_clk
  // and every phyN_tx_clk rise together, which begins phase 0, so the first edge that samples them
  // low begins phase 1.
  int reset_alignment = 0;

  // The forces that run div_phase ahead name nets inside the design, which the netlist runs of this
  // bench do not have, so they stand in tb/fec_top_phase_ahead.sv and are bound in for this run alone.
  bit phase_ahead = 0;
  bit phase_ahead_bound = 0;

  // divider phase at the forwarded clocks, -1 while they are unknown or disagree
  function automatic int pin_phase();
    if ($isunknown(host_clk)) return -1;
    for (int n = 0; n < 4; n++) begin
      if ($isunknown(tx_clk[n]) || tx_clk[n] !== tx_clk[0]) return -1;
    end
    return int'({!tx_clk[0], !host_clk});
  endfunction

  task automatic run_minimal_reset();
    link_stream s;
    int previous;
    int observed;
    longint released;

    if (reset_alignment < 0 || reset_alignment > 3) begin
      fail($sformatf("reset_alignment %0d outside 0 to 3", reset_alignment));
      return;
    end

    // start state settling with every reset pin high
    edges(12);
    if (!phase_ahead_bound) begin
      fail("the div_phase forces of tb/fec_top_phase_ahead.sv are not bound into the bench");
      return;
    end

    // divider running, as the forwarded clocks show
    previous = pin_phase();
    for (int i = 0; i < 8; i++) begin
      step();
      observed = pin_phase();
      if (previous < 0 || observed != (previous + 1) % 4) begin
        fail($sformatf("forwarded clocks show no running divider before the reset (host_clk %b, phy tx clocks %b%b%b%b)",
          host_clk, tx_clk[3], tx_clk[2], tx_clk[1], tx_clk[0]));
        return;
      end
      previous = observed;
    end

    // the pins low at exactly eight clk_sym edges
    while (pin_phase() != reset_alignment) step();
    $display("reset pins fall after the clk_sym edge that begins phase %0d, alignment %0d", pin_phase(), reset_alignment);
    pin_change = cycle;
    rst_sym_n = 0;
    rst_half_n = 0;
    rst_qtr_n = 0;
    edges(8);
    rst_sym_n = 1;
    rst_half_n = 1;
    rst_qtr_n = 1;
    pin_change = cycle;
    released = cycle;

    // first cycle after the release, as in start
    while (host_clk !== 1'b1 && cycle < released + 12) step();
    sync_depth = int'(cycle - released) - 2;
    if (sync_depth < 1 || sync_depth > 7) begin
      fail($sformatf("host_clk starts %0d cycles after the reset pins are released", cycle - released));
      sync_depth = 2;
    end
    phase = 2'd0;
    while (!(int_sym_n && int_half_n && int_qtr_n)) step();
    while (phase != 2'd3) step();
    armed = 1;

    // a little traffic on every link
    for (int n = 0; n < 4; n++) begin
      s = new_link(n, cycle + 1 + 23 * n);
      s.add_traffic(2, 2, 300, 3);
      s.encode_all();
      expect_link(n, s);
    end
    edges(600);

    // every crossing assertion must now fire
    phase_ahead = 1;
    $display("div_phase runs one clk_sym cycle ahead of clk_half and clk_qtr in every partition and at the top");
    edges(400);
  endtask

  // run control
  initial begin
    longint limit;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("reset_alignment=%d", reset_alignment));
    setup_tables();
    seed_random(seed);
    for (int n = 0; n < 4; n++) begin
      monitors[n] = new($sformatf("phy%0d uplink", n));
      first_frame_due[n] = 0;
    end
    limit = 60000;
    fork
      begin
        edges(limit);
        fail($sformatf("watchdog after %0d cycles", limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "decoder_limits": run_decoder_limits();
      "link_loss": run_link_loss();
      "framing": run_framing();
      "reset_sym": begin
        reset_traffic(0);
        reset_in_execute();
      end
      "reset_half": reset_traffic(1);
      "reset_qtr": reset_traffic(2);
      "backpressure": run_backpressure();
      "registers": run_registers();
      "config_errors": run_config_errors();
      "uplink": run_uplink();
      "latency_age": run_latency_age();
      "line_rate": run_line_rate();
      "line_rate_interconnect": run_line_rate_interconnect();
      "short_backpressure": run_short_backpressure();
      "scan_entry": run_scan_entry();
      "minimal_reset": run_minimal_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("beats %0d, bytes by port %0d %0d %0d %0d, cycles %0d", beats,
      bytes_received[0], bytes_received[1], bytes_received[2], bytes_received[3], cycle);
    $display("packed beats by port %0d %0d %0d %0d, with error bits %0d %0d %0d %0d", packed_beats[0], packed_beats[1],
      packed_beats[2], packed_beats[3], flagged_packed_beats[0], flagged_packed_beats[1], flagged_packed_beats[2],
      flagged_packed_beats[3]);
    $display("closing beats by port %0d %0d %0d %0d, packets ended by them %0d %0d %0d %0d, transfers packed %0d",
      closing_beats[0], closing_beats[1], closing_beats[2], closing_beats[3], closed_packets[0], closed_packets[1],
      closed_packets[2], closed_packets[3], packed_transfers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
