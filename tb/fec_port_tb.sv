`timescale 1ns/1ps

module fec_port_tb;
  import fec_tb_pkg::*;

  real period_ns = 5.714;
  int latency = 626;
  string test_name = "latency";
  int unsigned seed = 1;
  int errors = 0;
  int error_limit = 30;
  longint cycle = 0;

  // clocks, divider and synchronized resets as the top drives them
  logic clk_sym = 0;
  logic [1:0] phase = 2'd3;
  logic [1:0] next_phase;
  logic clk_half;
  logic clk_qtr;
  logic rst_sym_n = 1;
  logic rst_half_n = 1;
  logic rst_qtr_n = 1;
  bit hold_sym = 1;
  bit hold_half = 0;
  bit hold_qtr = 0;
  longint last_reset_edge = -100;
  bit armed = 0;

  // Clock-to-output delay of the reset registers. At 0 the resets change in the same time step as the
  // divided clocks, which hides a check that depends on the order of the two.
  real reset_delay_ns = 0.0;

  // A nonzero phase_offset runs div_phase that many cycles ahead of the divided clocks, as a bad input
  // for the crossing assertions.
  int phase_offset = 0;
  logic [1:0] div_phase;

  assign clk_half = ~phase[0];
  assign clk_qtr = ~phase[1];
  assign next_phase = rst_sym_n ? phase + 2'd1 : 2'd3;
  assign div_phase = phase + 2'(phase_offset);

  logic [9:0] phy_rx_symbol = 0;
  logic phy_rx_erasure = 0;
  logic phy_rx_frame = 0;
  logic phy_tx_clk;
  logic [9:0] phy_tx_symbol;
  logic phy_tx_frame;
  logic [7:0] dn_data;
  logic dn_valid;
  logic dn_first;
  logic dn_last;
  logic dn_error;
  logic [31:0] up_data = 0;
  logic [3:0] up_keep = 0;
  logic up_last = 0;
  logic up_valid = 0;
  logic up_ready;
  logic stat_valid;
  logic [4:0] stat_corrected;
  logic [4:0] stat_erasures;
  logic stat_failed;
  logic stat_resync;
  logic cfg_rx_enable = 1;
  logic cfg_tx_enable = 1;
  logic cfg_erasure_enable = 1;
  logic [3:0] scan_out;

  fec_port dut (
    .clk_sym(clk_sym),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .rst_sym_n(rst_sym_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .div_phase(div_phase),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .phy_rx_symbol(phy_rx_symbol),
    .phy_rx_erasure(phy_rx_erasure),
    .phy_rx_frame(phy_rx_frame),
    .phy_tx_clk(phy_tx_clk),
    .phy_tx_symbol(phy_tx_symbol),
    .phy_tx_frame(phy_tx_frame),
    .dn_data(dn_data),
    .dn_valid(dn_valid),
    .dn_first(dn_first),
    .dn_last(dn_last),
    .dn_error(dn_error),
    .up_data(up_data),
    .up_keep(up_keep),
    .up_last(up_last),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .stat_valid(stat_valid),
    .stat_corrected(stat_corrected),
    .stat_erasures(stat_erasures),
    .stat_failed(stat_failed),
    .stat_resync(stat_resync),
    .cfg_rx_enable(cfg_rx_enable),
    .cfg_tx_enable(cfg_tx_enable),
    .cfg_erasure_enable(cfg_erasure_enable)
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

  initial begin
    forever begin
      #(period_ns / 2.0) clk_sym = 1;
      #(period_ns / 2.0) clk_sym = 0;
    end
  end

  // power-up: the resets fall before the first edge, so that every register sees them
  initial begin
    #(period_ns / 8.0);
    rst_sym_n = 0;
    rst_half_n = 0;
    rst_qtr_n = 0;
  end

  // divider and reset registers, the resets changing only at edges that begin phase 3
  always @(posedge clk_sym) begin
    cycle = cycle + 1;
    if (next_phase == 2'd3) begin
      if (rst_sym_n != !hold_sym || rst_half_n != !(hold_sym || hold_half) || rst_qtr_n != !(hold_sym || hold_qtr)) begin
        last_reset_edge = cycle;
      end
      if (!rst_sym_n) begin
        armed = 1;
      end
      if (reset_delay_ns > 0.0) begin
        rst_sym_n <= #(reset_delay_ns) !hold_sym;
        rst_half_n <= #(reset_delay_ns) !(hold_sym || hold_half);
        rst_qtr_n <= #(reset_delay_ns) !(hold_sym || hold_qtr);
      end else begin
        rst_sym_n <= !hold_sym;
        rst_half_n <= !(hold_sym || hold_half);
        rst_qtr_n <= !(hold_sym || hold_qtr);
      end
    end
    phase <= next_phase;
  end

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

  // phy receive: one interleaved stream at a time, and markers added by edge
  link_stream link = null;
  bit frame_missing[longint];
  bit extra_marker[longint];

  // receiver frame alignment, for the resync reports
  localparam int RESYNC_REPORT_DELAY = 8;
  bit align_locked = 0;
  int align_position = 0;
  int resyncs_caused = 0;
  longint resync_edge[$];
  longint resync_due[$];

  // The marker is sampled at edge cycle + 1, with the receive path's reset and enable of this cycle. A
  // report is due RESYNC_REPORT_DELAY cycles after its marker, or in a burst two cycles after the report
  // before it, because reports leave one a clk_half cycle.
  function automatic void follow_alignment(bit frame);
    longint due;
    if (!rst_half_n || !cfg_rx_enable) begin
      align_locked = 0;
      return;
    end
    align_position = (align_position + 1) % 256;
    if (frame && !align_locked) begin
      align_locked = 1;
      align_position = 0;
    end else if (frame && align_position != 0) begin
      align_position = 0;
      resyncs_caused++;
      due = cycle + 1 + RESYNC_REPORT_DELAY;
      if (resync_due.size() > 0 && resync_due[$] + 2 > due) begin
        due = resync_due[$] + 2;
      end
      resync_edge.push_back(cycle + 1);
      resync_due.push_back(due);
    end
  endfunction

  always @(negedge clk_sym) begin
    longint tau;
    int value;
    bit frame;
    if (link != null && cycle + 1 >= link.origin - 4096) begin
      tau = cycle + 1 - link.origin;
      value = link.pin_value(tau);
      frame = (tau >= 0) && (tau % 256 == 0) && !frame_missing.exists(tau / 256);
    end else begin
      value = random_below(2048);
      frame = 0;
    end
    frame = frame || extra_marker.exists(cycle + 1);
    phy_rx_symbol <= value[9:0];
    phy_rx_erasure <= value[10];
    phy_rx_frame <= frame;
    follow_alignment(frame);
  end

  // expected downlink events by cycle
  downlink_event_t expect_at[longint];
  longint abort_low[$];
  longint abort_high[$];
  int bytes_seen = 0;
  int bytes_expected = 0;
  int failed_bytes_seen = 0;
  bit check_downlink = 1;

  typedef struct {
    int corrected;
    int erasures;
    bit failed;
    bit optional;
    longint low;
    longint high;
  } stat_expect_t;
  stat_expect_t stat_queue[$];
  int stat_seen = 0;
  int stat_run = 0;
  int resync_reports = 0;
  int resync_run = 0;
  longint stat_idle_after = -1;
  longint idle_window_low[$];
  longint idle_window_high[$];

  // Latency measured on every byte, from the pins to dn_data less the structural delay, by the class
  // of its codeword (clean, corrected, failed). The bytes are taken in order, whatever their cycle.
  string class_names[3] = '{"clean", "corrected", "failed"};
  bit measure = 0;
  longint measure_pins[$];
  int measure_class[$];
  int measured_bytes[3] = '{0, 0, 0};
  int measured_low[3] = '{-1, -1, -1};
  int measured_high[3] = '{-1, -1, -1};

  function automatic void schedule(link_stream s, int first_codeword, int last_codeword, bit erasure_enable = 1);
    downlink_event_t item;
    longint at;
    longint end_of_data;
    stat_expect_t report;
    s.predict(first_codeword, last_codeword, erasure_enable);
    end_of_data = s.event_cycle(last_codeword, DATA_LENGTH - 1, latency);
    foreach (s.events[i]) begin
      item = s.events[i];
      if (item.position < 0) begin
        abort_low.push_back(end_of_data + 1);
        abort_high.push_back(end_of_data + 1 + latency);
        continue;
      end
      if (measure && !item.abort) begin
        measure_pins.push_back(s.event_cycle(item.codeword, item.position, 0));
        measure_class.push_back(s.results[item.codeword].failed ? 2 :
          (s.results[item.codeword].corrected > 0 || s.results[item.codeword].erasure_count > 0) ? 1 : 0);
      end
      at = s.event_cycle(item.codeword, item.position, latency);
      if (expect_at.exists(at)) begin
        $display("ERROR bench schedules two events in cycle %0d", at);
        errors++;
      end
      expect_at[at] = item;
      bytes_expected += !item.abort;
    end
    // idle codewords of the link this one continues
    if (s.previous != null) begin
      for (int i = s.previous.codewords; i < (s.origin - s.previous.origin) / 256; i++) begin
        report.corrected = 0;
        report.erasures = 0;
        report.failed = 0;
        report.optional = 1;
        report.low = s.previous.event_cycle(i, 0, 12 + 256);
        report.high = s.previous.event_cycle(i, 0, 12 + latency + 256);
        if (report.high >= cycle) begin
          stat_queue.push_back(report);
        end
      end
    end
    for (int i = first_codeword; i <= last_codeword; i++) begin
      report.optional = 0;
      report.corrected = s.results[i].failed ? 0 : s.results[i].corrected;
      report.erasures = s.results[i].erasure_count > 31 ? 31 : s.results[i].erasure_count;
      report.failed = s.results[i].failed;
      report.low = s.event_cycle(i, 0, 12 + 256);
      report.high = s.event_cycle(i, 0, 12 + latency + 256);
      stat_queue.push_back(report);
    end
    // idle codewords of the previous link may still report until this one starts
    if (stat_idle_after >= 0) begin
      idle_window_low.push_back(stat_idle_after);
      idle_window_high.push_back(s.event_cycle(first_codeword, 0, 12 + 256));
    end
    stat_idle_after = s.event_cycle(s.codewords, 0, 12 + 256);
  endfunction

  function automatic bit idle_report_allowed();
    if (stat_idle_after >= 0 && cycle >= stat_idle_after) begin
      return 1;
    end
    foreach (idle_window_low[i]) begin
      if (cycle >= idle_window_low[i] && cycle < idle_window_high[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // drop what a reset takes away from cycle on
  function automatic void cancel_from(longint from);
    longint keys[$];
    foreach (expect_at[at]) begin
      if (at >= from) begin
        keys.push_back(at);
      end
    end
    foreach (keys[i]) begin
      bytes_expected -= !expect_at[keys[i]].abort;
      expect_at.delete(keys[i]);
    end
    abort_low.delete();
    abort_high.delete();
    stat_queue.delete();
    stat_idle_after = -1;
    idle_window_low.delete();
    idle_window_high.delete();
    resync_edge.delete();
    resync_due.delete();
  endfunction

  always @(negedge clk_sym) if (armed) begin
    downlink_event_t item;
    bit matched;
    int kind;
    int delay;
    if (measure && dn_valid === 1'b1 && measure_pins.size() > 0) begin
      delay = int'(cycle - measure_pins.pop_front());
      kind = measure_class.pop_front();
      measured_bytes[kind]++;
      if (measured_low[kind] < 0 || delay < measured_low[kind]) measured_low[kind] = delay;
      if (delay > measured_high[kind]) measured_high[kind] = delay;
    end
    if (expect_at.exists(cycle)) begin
      item = expect_at[cycle];
      expect_at.delete(cycle);
      if (item.abort) begin
        if (dn_valid !== 1'b0 || dn_last !== 1'b1 || dn_error !== 1'b1 || dn_first !== 1'b0) begin
          fail($sformatf("abort marker for codeword %0d position %0d missing: valid %b first %b last %b error %b",
            item.codeword, item.position, dn_valid, dn_first, dn_last, dn_error));
        end
      end else begin
        if (dn_valid !== 1'b1 || dn_data !== item.data[7:0] || dn_first !== item.first || dn_last !== item.last
            || dn_error !== item.error) begin
          fail($sformatf("codeword %0d position %0d: expected byte %02h first %b last %b error %b, seen valid %b byte %02h first %b last %b error %b",
            item.codeword, item.position, item.data, item.first, item.last, item.error,
            dn_valid, dn_data, dn_first, dn_last, dn_error));
        end else begin
          bytes_seen++;
          failed_bytes_seen += item.error;
        end
      end
    end else if (dn_valid !== 1'b0 || dn_first !== 1'b0 || dn_last !== 1'b0 || dn_error !== 1'b0) begin
      matched = 0;
      if (dn_valid === 1'b0 && dn_last === 1'b1 && dn_error === 1'b1 && dn_first === 1'b0) begin
        foreach (abort_low[i]) begin
          if (!matched && cycle >= abort_low[i] && cycle <= abort_high[i]) begin
            abort_low.delete(i);
            abort_high.delete(i);
            matched = 1;
          end
        end
      end
      if (!matched && rst_half_n) begin
        fail($sformatf("unexpected downlink output: valid %b byte %02h first %b last %b error %b",
          dn_valid, dn_data, dn_first, dn_last, dn_error));
      end
    end
    foreach (abort_high[i]) begin
      if (cycle > abort_high[i]) begin
        fail($sformatf("no abort marker in cycles %0d to %0d", abort_low[i], abort_high[i]));
        abort_low.delete(i);
        abort_high.delete(i);
        break;
      end
    end
  end

  // status reports: two cycles each, launched at edges that begin phase 1 or 3
  logic [12:0] stat_last = 0;
  logic [12:0] stat_now;
  logic up_ready_last = 0;
  logic [10:0] tx_last = 0;

  assign stat_now = {stat_valid, stat_corrected, stat_erasures, stat_failed, stat_resync};

  always @(negedge clk_sym) if (armed) begin
    stat_expect_t report;
    if (stat_now !== stat_last && rst_sym_n === 1'b1 && !(phase == 2'd1 || phase == 2'd3)) begin
      fail($sformatf("stat_* changed at an edge that begins phase %0d", phase));
    end
    if (up_ready !== up_ready_last && cycle != last_reset_edge && !(phase == 2'd0 || phase == 2'd2)) begin
      fail($sformatf("up_ready changed at an edge that begins phase %0d", phase));
    end
    if (up_ready === 1'b1 && phase[1]) begin
      fail($sformatf("up_ready high in phase %0d, outside the clk_half cycle that begins with phase 0", phase));
    end
    if ({phy_tx_frame, phy_tx_symbol} !== tx_last && cycle != last_reset_edge && phase != 2'd0) begin
      fail($sformatf("phy_tx_* changed at an edge that begins phase %0d", phase));
    end

    // resync reports, two cycles each
    if (stat_resync === 1'b1) begin
      resync_run++;
      if (resync_run % 2 == 1) begin
        resync_reports++;
        if (resync_due.size() == 0) begin
          fail($sformatf("stat_resync report %0d with no resync to report", resync_reports));
        end else begin
          void'(resync_edge.pop_front());
          void'(resync_due.pop_front());
        end
      end
    end else begin
      if (resync_run % 2 == 1) begin
        fail($sformatf("stat_resync high for %0d cycles", resync_run));
      end
      resync_run = 0;
    end
    if (resync_due.size() > 0 && cycle > resync_due[0]) begin
      fail($sformatf("resync of the marker at edge %0d not reported by cycle %0d (%0d reports for %0d resyncs)",
        resync_edge[0], resync_due[0], resync_reports, resyncs_caused));
      void'(resync_edge.pop_front());
      void'(resync_due.pop_front());
    end

    if (stat_valid === 1'b1) begin
      stat_run++;
      if (stat_run == 1) begin
        while (stat_queue.size() > 0 && stat_queue[0].optional
               && (stat_corrected !== 0 || stat_erasures !== 0 || stat_failed !== 1'b0 || cycle > stat_queue[0].high)) begin
          void'(stat_queue.pop_front());
        end
        if (stat_queue.size() > 0 && (stat_queue[0].optional || cycle >= stat_queue[0].low
            || stat_corrected !== 0 || stat_erasures !== 0 || stat_failed !== 1'b0)) begin
          report = stat_queue.pop_front();
          if (cycle < report.low || cycle > report.high) begin
            fail($sformatf("status report in cycle %0d, expected in %0d to %0d", cycle, report.low, report.high));
          end
          if (stat_corrected !== report.corrected[4:0] || stat_erasures !== report.erasures[4:0]
              || stat_failed !== report.failed) begin
            fail($sformatf("status report %0d: corrected %0d erasures %0d failed %b, expected %0d %0d %b",
              stat_seen, stat_corrected, stat_erasures, stat_failed, report.corrected, report.erasures, report.failed));
          end
        end else if (!idle_report_allowed() || stat_corrected !== 0 || stat_erasures !== 0 || stat_failed !== 1'b0) begin
          fail($sformatf("unexpected status report: corrected %0d erasures %0d failed %b (%0d reports pending)",
            stat_corrected, stat_erasures, stat_failed, stat_queue.size()));
        end
        stat_seen++;
      end else if (stat_run == 2) begin
        if (stat_now[11:1] !== stat_last[11:1]) begin
          fail("status report changed in its second cycle");
        end
      end else begin
        fail("stat_valid high for more than two cycles");
      end
    end else begin
      if (stat_run == 1) begin
        fail("stat_valid high for one cycle");
      end
      stat_run = 0;
    end
    if (stat_queue.size() > 0 && cycle > stat_queue[0].high) begin
      if (!stat_queue[0].optional) begin
        fail($sformatf("status report missing, due by cycle %0d", stat_queue[0].high));
      end
      void'(stat_queue.pop_front());
    end
    if (!rst_half_n && (dn_valid === 1'b1 || stat_valid === 1'b1 || up_ready === 1'b1)) begin
      fail("output active while the receive path is in reset");
    end
    if (!rst_qtr_n && up_ready === 1'b1) begin
      fail("up_ready high while the uplink encoder is in reset");
    end
    stat_last = stat_now;
    up_ready_last = up_ready;
    tx_last = {phy_tx_frame, phy_tx_symbol};
  end

  // uplink source, acting as the top's router
  uplink_packet up_queue[$];
  int up_word = 0;
  int up_packets_accepted = 0;
  uplink_monitor monitor;
  bit check_first_frame = 0;
  longint first_frame_after = 0;

  // a host pause before word up_pause_word of the packet at the head
  int up_pause_word = -1;
  int up_pause_cycles = 0;
  longint up_pause_until = -1;

  task automatic present_word();
    uplink_packet packet;
    int base;
    if (up_queue.size() > 0 && up_word == up_pause_word && up_pause_until < 0) begin
      up_pause_until = cycle + up_pause_cycles;
      monitor.tolerate_cut = 1;
      monitor.tolerate_strays = 1;
    end
    if (up_pause_until >= 0 && cycle >= up_pause_until) begin
      up_pause_word = -1;
      up_pause_until = -1;
    end
    if (up_queue.size() == 0 || up_pause_until >= 0) begin
      up_valid <= 0;
      return;
    end
    packet = up_queue[0];
    base = up_word * 4;
    for (int lane = 0; lane < 4; lane++) begin
      if (base + lane < packet.bytes.size()) begin
        up_data[8*lane +: 8] <= packet.bytes[base + lane][7:0];
        up_keep[lane] <= packet.keep[base + lane];
      end else begin
        up_data[8*lane +: 8] <= 8'h00;
        up_keep[lane] <= 1'b0;
      end
    end
    up_last <= (base + 4 >= packet.bytes.size());
    up_valid <= 1;
  endtask

  always @(negedge clk_sym) begin
    int link_bytes[$];
    if (phase == 2'd1 || phase == 2'd3) begin
      if (next_phase == 2'd0 || next_phase == 2'd2) begin
        if (up_valid && up_ready === 1'b1) begin
          if (up_last) begin
            up_queue[0].on_link(link_bytes);
            if (!up_queue[0].cut) begin
              monitor.expect_packet(link_bytes);
            end
            void'(up_queue.pop_front());
            up_word = 0;
            up_packets_accepted++;
          end else begin
            up_word++;
          end
        end
      end
    end else begin
      present_word();
    end

    // the link samples at the rising edge of phy_tx_clk
    if (armed && phase == 2'd3 && next_phase == 2'd0) begin
      if (check_first_frame && cycle > first_frame_after) begin
        check_first_frame = 0;
        if (phy_tx_frame !== 1'b1) begin
          fail("first uplink symbol after the encoder reset carries no phy_tx_frame");
        end
      end
      monitor.sample(phy_tx_symbol, phy_tx_frame);
      if (monitor.errors > 0) begin
        errors += monitor.errors;
        monitor.errors = 0;
      end
    end
  end

  // forwarded uplink clock
  always @(negedge clk_sym) begin
    if (armed && phy_tx_clk !== clk_qtr) begin
      fail("phy_tx_clk differs from clk_qtr");
    end
  end

  function automatic void queue_uplink(int length, int null_percent);
    uplink_packet packet;
    packet = new();
    packet.fill(length, null_percent);
    up_queue.push_back(packet);
  endfunction

  // a reset cuts the open host packet and empties the uplink path
  function automatic void uplink_reset(bit restart_framing);
    if (up_word > 0 && up_queue.size() > 0) begin
      void'(up_queue.pop_front());
      up_word = 0;
    end
    monitor.expected.delete();
    monitor.tolerate_cut = monitor.in_packet;
    if (restart_framing) begin
      monitor.restart();
    end
  endfunction

  task automatic wait_uplink_done(int limit);
    longint stop;
    stop = cycle + limit;
    while ((up_queue.size() > 0 || monitor.expected.size() > 0 || monitor.in_packet) && cycle < stop) begin
      edges(16);
    end
    if (up_queue.size() > 0 || monitor.expected.size() > 0) begin
      fail($sformatf("uplink incomplete: %0d packets unsent, %0d not seen on the link",
        up_queue.size(), monitor.expected.size()));
    end
  endtask

  // reset sequencing, at the bench's phase-3 edges
  task automatic release_all();
    hold_sym = 0;
    hold_half = 0;
    hold_qtr = 0;
    step();
    while (!rst_sym_n || !rst_half_n || !rst_qtr_n) begin
      step();
    end
  endtask

  task automatic pulse_reset(int which, int length);
    if (which == 0) hold_sym = 1;
    if (which == 1) hold_half = 1;
    if (which == 2) hold_qtr = 1;
    edges(4);
    while (which == 0 ? rst_sym_n : which == 1 ? rst_half_n : rst_qtr_n) begin
      step();
    end
    edges(length);
    hold_sym = 0;
    hold_half = 0;
    hold_qtr = 0;
    while (!rst_sym_n || !rst_half_n || !rst_qtr_n) begin
      step();
    end
  endtask

  // start a link whose first frame marker is sampled at edge start
  function automatic link_stream new_link(longint start);
    link_stream s;
    s = new();
    s.origin = start;
    return s;
  endfunction

  // the same link carrying new traffic from its next codeword on
  function automatic link_stream continue_link(link_stream old);
    link_stream s;
    s = new();
    s.previous = old;
    s.origin = old.origin + 256 * ((cycle + 2 - old.origin + 255) / 256);
    return s;
  endfunction

  task automatic wait_expected(longint extra);
    longint last;
    last = cycle;
    foreach (expect_at[at]) begin
      if (at > last) last = at;
    end
    foreach (stat_queue[i]) begin
      if (stat_queue[i].high > last) last = stat_queue[i].high;
    end
    until_cycle(last + extra);
  endtask

  // runs

  task automatic run_latency();
    link_stream s;
    int worst;
    measure = 1;
    release_all();
    s = new_link(cycle + 1);
    s.add_traffic(22, 2, 400, 3);
    s.encode_all();
    for (int i = 4; i < 10; i++) begin
      s.corrupt_random(i);
    end
    s.corrupt(10, 9, 0);
    s.corrupt(11, 0, 17);
    s.corrupt(12, 8, 0);
    s.corrupt(13, 0, 16);
    s.corrupt(14, 1, 15);
    for (int i = 15; i < 20; i++) begin
      s.corrupt_random(i);
    end
    link = s;
    schedule(s, 0, s.codewords - 1);
    wait_expected(64);
    if (failed_bytes_seen == 0) begin
      fail("no byte of a failed codeword was seen");
    end
    worst = 0;
    for (int kind = 0; kind < 3; kind++) begin
      $display("%s codewords: %0d bytes, %0d to %0d clk_sym cycles from the pins to dn_data", class_names[kind],
        measured_bytes[kind], measured_low[kind], measured_high[kind]);
      if (measured_high[kind] > worst) worst = measured_high[kind];
      if (measured_bytes[kind] == 0 || measured_low[kind] != latency || measured_high[kind] != latency) begin
        fail($sformatf("%s codewords do not all take the latency of %0d cycles", class_names[kind], latency));
      end
    end
    if (measure_pins.size() > 0) begin
      fail($sformatf("%0d bytes never left on dn_data", measure_pins.size()));
    end
    $display("FIGURE partition_latency_cycles %0d", worst);
  endtask

  task automatic run_decoder_limits();
    link_stream s;
    int classes[4];
    release_all();
    s = new_link(cycle + 1);
    s.add_traffic(34, 60, 700, 0);
    s.encode_all();
    s.corrupt(1, 8, 0);
    s.corrupt(2, 0, 16);
    s.corrupt(3, 4, 8);
    s.corrupt(4, 4, 9);
    s.corrupt(5, 1, 15);
    s.corrupt(6, 9, 0);
    s.corrupt(7, 0, 17);
    s.corrupt(8, 9, 0);
    s.corrupt(9, 8, 0, DATA_LENGTH);
    s.corrupt(10, 3, 10);
    s.corrupt(11, 0, 256);
    s.corrupt(12, 0, 40);
    s.corrupt(13, 9, 0);
    s.corrupt(14, 10, 0);
    s.corrupt(15, 6, 4);
    s.corrupt(16, 0, 31);
    s.corrupt(17, 2, 12);

    // erasure counts near the limit, with errors up to one beyond it
    for (int f = 11; f <= 15; f++) begin
      s.corrupt(2 * f - 4, (16 - f) / 2, f);
      s.corrupt(2 * f - 3, (16 - f) / 2 + 1, f);
    end
    link = s;
    schedule(s, 0, s.codewords - 1);
    for (int i = 0; i < s.codewords; i++) begin
      if (s.results[i].failed && !s.results[i].fail_early) classes[0]++;
      if (s.results[i].failed && s.results[i].fail_early && s.results[i].erasure_count <= 16) classes[1]++;
      if (s.results[i].erasure_count > 16) classes[2]++;
      if (!s.results[i].failed && s.results[i].degree > 0) classes[3]++;
    end
    $display("root count failures %0d, degree failures %0d, erasure failures %0d, corrected %0d",
      classes[0], classes[1], classes[2], classes[3]);
    if (classes[0] == 0 || classes[1] == 0 || classes[2] == 0) begin
      fail("bench draw misses a failure class");
    end
    wait_expected(64);

    // erasure flags ignored: the same patterns decode as errors, or fail
    cfg_rx_enable = 0;
    edges(16);
    cfg_erasure_enable = 0;
    edges(16);
    cfg_rx_enable = 1;
    edges(16);
    s = new_link(cycle + 1);
    s.add_traffic(6, 60, 700, 0);
    s.encode_all();
    s.corrupt(1, 0, 8);
    s.corrupt(2, 0, 9);
    s.corrupt(3, 2, 4);
    s.corrupt(4, 0, 256);
    link = s;
    schedule(s, 0, s.codewords - 1, 0);
    wait_expected(64);
  endtask

  task automatic run_resync();
    link_stream a;
    link_stream b;
    link_stream c;
    longint marker;
    int planned_resyncs = 3;
    release_all();
    a = new_link(cycle + 40);
    a.add_traffic(26, 2, 500, 4);
    a.encode_all();
    for (int i = 0; i < a.codewords; i++) begin
      a.corrupt_random(i);
    end
    frame_missing[17] = 1;
    frame_missing[18] = 1;
    frame_missing[19] = 1;
    link = a;

    // flywheel over three missing markers, then a marker 100 symbols early
    marker = a.origin + 256 * 24 - 100;
    schedule(a, 0, 24 - 17);
    b = new_link(marker);
    b.add_traffic(20, 2, 500, 4);
    b.encode_all();
    for (int i = 0; i < b.codewords; i++) begin
      b.corrupt_random(i);
    end
    until_cycle(marker - 2);
    frame_missing.delete();
    link = b;
    schedule(b, 0, 20 - 16);

    // a marker 100 symbols late
    marker = b.origin + 256 * 20 + 100;
    c = new_link(marker);
    c.add_traffic(18, 2, 500, 4);
    c.encode_all();
    for (int i = 0; i < c.codewords; i++) begin
      c.corrupt_random(i);
    end
    until_cycle(marker - 2);
    link = c;

    // resync inside the flush, so nothing of c is delivered
    marker = c.origin + 256 * 5 + 37;
    a = new_link(marker);
    a.add_traffic(18, 2, 500, 4);
    a.encode_all();
    for (int i = 0; i < a.codewords; i++) begin
      a.corrupt_random(i);
    end
    until_cycle(marker - 2);
    link = a;
    schedule(a, 0, a.codewords - 1);
    wait_expected(64);

    // Two and three resyncs in consecutive cycles, the first at an edge that begins each phase. Every
    // marker after the first finds position 1, so each is a resync with its own report.
    for (int burst = 2; burst <= 3; burst++) begin
      for (int start = 0; start < 4; start++) begin
        marker = cycle + 300 + (start - int'(phase) + 4) % 4;
        if ((marker - link.origin) % 256 == 0) begin
          marker += 4;
        end
        for (int i = 0; i < burst - 1; i++) begin
          extra_marker[marker + i] = 1;
        end
        b = new_link(marker + burst - 1);
        until_cycle(marker - 2);
        link = b;
        planned_resyncs += burst;
        $display("resyncs at edges %0d to %0d, the first beginning phase %0d", marker, marker + burst - 1, start);
      end
    end

    // the link after the bursts, delivered from the codeword that carries its first marker
    marker = cycle + 300;
    if ((marker - link.origin) % 256 == 0) begin
      marker += 4;
    end
    a = new_link(marker);
    a.add_traffic(4, 2, 500, 4);
    a.encode_all();
    for (int i = 0; i < a.codewords; i++) begin
      a.corrupt_random(i);
    end
    until_cycle(marker - 2);
    link = a;
    planned_resyncs++;
    schedule(a, 0, a.codewords - 1);
    wait_expected(64);
    if (resyncs_caused != planned_resyncs) begin
      fail($sformatf("bench caused %0d resyncs, planned %0d", resyncs_caused, planned_resyncs));
    end
    if (resync_reports != planned_resyncs) begin
      fail($sformatf("%0d stat_resync reports, expected %0d", resync_reports, planned_resyncs));
    end
  endtask

  task automatic add_framing_cases(link_stream s);
    s.add_packet(2);
    s.add_packet(17);
    s.add_idle(5);
    s.add_packet(1024);
    s.add_packet(1025);
    s.add_idle(1);
    s.add_packet(3);
    s.add_symbol(TYPE_FIRST, 8'h11);
    s.add_symbol(TYPE_MIDDLE, 8'h22);
    s.add_symbol(TYPE_IDLE, 0);
    s.add_symbol(TYPE_MIDDLE, 8'h33);
    s.add_symbol(TYPE_LAST, 8'h44);
    s.add_symbol(TYPE_FIRST, 8'h55);
    s.add_symbol(TYPE_MIDDLE, 8'h66);
    s.add_symbol(TYPE_FIRST, 8'h77);
    s.add_symbol(TYPE_LAST, 8'h88);
    s.add_symbol(TYPE_MIDDLE, 8'h99);
    s.add_symbol(TYPE_LAST, 8'haa);
    s.add_packet(2);
    s.add_packet(1030);
    s.add_packet(2);
    s.add_idle(30);
    s.add_packet(1024);
    s.add_idle(DATA_LENGTH - (s.data.size() % DATA_LENGTH) - 5);
    s.add_packet(10);
    s.add_traffic(2, 2, 40, 2);
  endtask

  task automatic run_framing();
    link_stream s;
    release_all();
    s = new_link(cycle + 1);
    add_framing_cases(s);
    s.encode_all();
    s.corrupt(3, 2, 3);
    s.corrupt(9, 9, 0);
    link = s;
    schedule(s, 0, s.codewords - 1);
    wait_expected(64);
  endtask

  task automatic run_uplink();
    uplink_packet packet;
    int seen;
    release_all();
    queue_uplink(2, 0);
    queue_uplink(17, 0);
    queue_uplink(1, 0);
    queue_uplink(40, 30);
    queue_uplink(5, 100);
    queue_uplink(1025, 0);
    queue_uplink(1024, 0);
    queue_uplink(3, 0);
    queue_uplink(1100, 0);
    queue_uplink(300, 10);
    for (int i = 0; i < 6; i++) begin
      queue_uplink(random_range(2, 60), 5);
    end
    wait_uplink_done(60000);

    // one packet at a time, so that the fifo runs empty between them
    for (int length = 2; length <= 9; length++) begin
      queue_uplink(length, 0);
      wait_uplink_done(4000);
    end
    for (int i = 0; i < 3; i++) begin
      packet = new();
      packet.fill(12, 0);
      for (int lane = 0; lane < 4; lane++) begin
        packet.keep[4 * i + lane] = 0;
      end
      up_queue.push_back(packet);
      wait_uplink_done(4000);
    end

    // first byte alone in its word, so the framer holds it across a word boundary before its type is known
    seen = monitor.packets_seen;
    for (int lane = 0; lane < 4; lane++) begin
      packet = new();
      packet.fill(12, 0);
      for (int other = 0; other < 4; other++) begin
        packet.keep[other] = (other == lane);
      end
      up_queue.push_back(packet);
    end

    // two bytes in two words
    packet = new();
    packet.fill(8, 0);
    for (int i = 0; i < 8; i++) begin
      packet.keep[i] = (i == 3 || i == 4);
    end
    up_queue.push_back(packet);
    wait_uplink_done(8000);
    if (monitor.packets_seen != seen + 5) begin
      fail($sformatf("%0d of 5 packets with a lone first byte arrived whole", monitor.packets_seen - seen));
    end

    // host pause inside a packet, which the link ends as cut
    queue_uplink(60, 0);
    up_queue[0].cut = 1;
    up_pause_word = 5;
    up_pause_cycles = 600;
    queue_uplink(30, 0);
    wait_uplink_done(8000);
    if (monitor.tolerate_cut) begin
      fail("packet with a host pause inside it was not cut on the link");
    end

    // transmit disabled: only idle symbols, and the fifo fills
    cfg_tx_enable = 0;
    edges(8);
    monitor.data_symbols = 0;
    for (int i = 0; i < 40; i++) begin
      queue_uplink(100, 0);
    end
    edges(3000);
    if (monitor.data_symbols != 0) begin
      fail("data symbols sent while cfg_tx_enable is 0");
    end
    if (up_queue.size() == 0) begin
      fail("uplink fifo never filled while cfg_tx_enable is 0");
    end
    cfg_tx_enable = 1;
    wait_uplink_done(60000);
    $display("uplink: %0d packets on the link, %0d codewords", monitor.packets_seen, monitor.codewords_seen);
  endtask

  task automatic run_resets();
    link_stream a;
    link_stream b;
    longint cut;
    release_all();

    // receive traffic and uplink traffic, then clk_half reset alone mid-codeword
    a = new_link(cycle + 1);
    a.add_traffic(24, 2, 300, 3);
    a.encode_all();
    for (int i = 0; i < a.codewords; i++) begin
      a.corrupt_random(i);
    end
    link = a;
    schedule(a, 0, a.codewords - 1);
    for (int i = 0; i < 30; i++) begin
      queue_uplink(random_range(2, 200), 5);
    end
    until_cycle(a.origin + 256 * 18 + 77);
    hold_half = 1;
    while (rst_half_n) step();
    cancel_from(cycle);
    uplink_reset(0);
    edges(9);
    hold_half = 0;
    while (!rst_half_n) step();

    // new link with its first marker in the first cycle after release
    b = new_link(cycle + 1);
    b.add_traffic(18, 2, 300, 3);
    b.encode_all();
    for (int i = 0; i < b.codewords; i++) begin
      b.corrupt_random(i);
    end
    link = b;
    schedule(b, 0, b.codewords - 1);
    edges(2000);

    // clk_qtr reset alone: receive path runs on, the encoder restarts
    hold_qtr = 1;
    while (rst_qtr_n) step();
    uplink_reset(1);
    edges(13);
    hold_qtr = 0;
    while (!rst_qtr_n) step();
    check_first_frame = 1;
    first_frame_after = cycle;
    for (int i = 0; i < 4; i++) begin
      queue_uplink(random_range(2, 100), 0);
    end
    wait_expected(64);
    wait_uplink_done(60000);

    // whole block reset, first marker and first uplink word in the first cycle after release
    for (int i = 0; i < 20; i++) begin
      queue_uplink(random_range(2, 200), 5);
    end
    a = continue_link(b);
    a.add_traffic(18, 2, 300, 3);
    a.encode_all();
    for (int i = 0; i < a.codewords; i++) begin
      a.corrupt_random(i);
    end
    link = a;
    schedule(a, 0, a.codewords - 1);
    until_cycle(a.origin + 256 * 17 + 5);
    hold_sym = 1;
    while (rst_sym_n) step();
    cut = cycle;
    cancel_from(cut);
    uplink_reset(1);
    edges(21);
    hold_sym = 0;
    while (!rst_sym_n) step();
    b = new_link(cycle + 1);
    b.add_traffic(18, 2, 300, 3);
    b.encode_all();
    for (int i = 0; i < b.codewords; i++) begin
      b.corrupt_random(i);
    end
    link = b;
    schedule(b, 0, b.codewords - 1);
    check_first_frame = 1;
    first_frame_after = cycle;
    wait_expected(64);
    wait_uplink_done(60000);
    if (resync_reports != 0 || resyncs_caused != 0) begin
      fail($sformatf("%0d stat_resync reports and %0d resyncs, expected none", resync_reports, resyncs_caused));
    end
  endtask

  // Every reset falls and rises a little after its phase-3 edge, where clk_half has just fallen, with a
  // word in the uplink fifo. Under rst_sym_n the divided clocks then see no edge until the release.
  task automatic run_reset_after_edge();
    link_stream a;
    link_stream b;
    if (reset_delay_ns == 0.0) begin
      reset_delay_ns = 0.1;
    end
    release_all();

    // one uplink word on the link, so the fifo pointers stand at 1
    queue_uplink(4, 0);
    wait_uplink_done(4000);

    // whole block reset in mid-codeword
    a = new_link(cycle + 1);
    a.add_traffic(17, 2, 300, 3);
    a.encode_all();
    for (int i = 0; i < a.codewords; i++) begin
      a.corrupt_random(i);
    end
    link = a;
    schedule(a, 0, a.codewords - 1);
    until_cycle(a.origin + 256 * 16 + 131);
    hold_sym = 1;
    while (rst_sym_n) step();
    cancel_from(cycle);
    uplink_reset(1);
    edges(17);
    hold_sym = 0;
    while (!rst_sym_n) step();

    // receive and uplink traffic from the first cycle after release
    b = new_link(cycle + 1);
    b.add_traffic(17, 2, 300, 3);
    b.encode_all();
    for (int i = 0; i < b.codewords; i++) begin
      b.corrupt_random(i);
    end
    link = b;
    schedule(b, 0, b.codewords - 1);
    check_first_frame = 1;
    first_frame_after = cycle;
    queue_uplink(4, 0);
    wait_uplink_done(4000);
    for (int i = 0; i < 6; i++) begin
      queue_uplink(random_range(2, 60), 5);
    end
    wait_uplink_done(20000);
    wait_expected(64);

    // each divided-clock reset alone, with the fifo pointers away from 0
    for (int which = 1; which <= 2; which++) begin
      queue_uplink(4, 0);
      wait_uplink_done(4000);
      if (which == 1) hold_half = 1;
      if (which == 2) hold_qtr = 1;
      while (rst_half_n && rst_qtr_n) step();
      if (which == 1) begin
        cancel_from(cycle);
      end
      uplink_reset(which == 2);
      edges(13);
      hold_half = 0;
      hold_qtr = 0;
      while (!rst_half_n || !rst_qtr_n) step();
      if (which == 1) begin
        b = new_link(cycle + 1);
        b.add_traffic(17, 2, 300, 3);
        b.encode_all();
        for (int i = 0; i < b.codewords; i++) begin
          b.corrupt_random(i);
        end
        link = b;
        schedule(b, 0, b.codewords - 1);
      end else begin
        check_first_frame = 1;
        first_frame_after = cycle;
      end
      queue_uplink(4, 0);
      wait_uplink_done(4000);
    end
    wait_expected(64);
    wait_uplink_done(20000);
  endtask

  // a short run through every crossing, receive and uplink, for the phase offset case
  task automatic run_crossings();
    link_stream s;
    release_all();
    s = new_link(cycle + 1);
    s.add_traffic(2, 2, 200, 2);
    s.encode_all();
    s.corrupt(0, 3, 4);
    s.corrupt_random(1);
    link = s;
    schedule(s, 0, s.codewords - 1);
    for (int i = 0; i < 6; i++) begin
      queue_uplink(random_range(2, 60), 5);
    end
    wait_uplink_done(4000);
    wait_expected(64);
  endtask

  // run control
  initial begin
    longint limit;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("phase_offset=%d", phase_offset));
    void'($value$plusargs("reset_delay_ns=%f", reset_delay_ns));
    setup_tables();
    seed_random(seed);
    monitor = new("uplink");
    limit = 200000;
    fork
      begin
        edges(limit);
        fail($sformatf("watchdog after %0d cycles", limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    edges(8);
    $display("run %s, partition latency %0d, seed %0d", test_name, latency, seed);
    if (phase_offset != 0) begin
      $display("div_phase runs %0d clk_sym cycles ahead of clk_half and clk_qtr", phase_offset % 4);
    end
    case (test_name)
      "latency": run_latency();
      "decoder_limits": run_decoder_limits();
      "resync": run_resync();
      "framing": run_framing();
      "uplink": run_uplink();
      "resets": run_resets();
      "crossings": run_crossings();
      "reset_after_edge": run_reset_after_edge();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (expect_at.size() > 0) begin
      fail($sformatf("%0d expected downlink events never checked", expect_at.size()));
    end
    if (resync_due.size() > 0) begin
      fail($sformatf("%0d resyncs never reported", resync_due.size()));
    end
    $display("downlink bytes %0d of %0d, failed-codeword bytes %0d, status reports %0d, resync reports %0d, cycles %0d",
      bytes_seen, bytes_expected, failed_bytes_seen, stat_seen, resync_reports, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
