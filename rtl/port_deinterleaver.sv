module port_deinterleaver (
  input  logic       clk_sym,
  input  logic       clk_half,
  input  logic       rst_n,
  input  logic [1:0] phase,
  input  logic       scan_en,
  input  logic       checks_allowed,

  input  logic       cfg_rx_enable,
  input  logic       cfg_erasure_enable,

  input  logic [9:0] phy_rx_symbol,
  input  logic       phy_rx_erasure,
  input  logic       phy_rx_frame,

  output logic       di_valid,
  output logic [9:0] di_symbol,
  output logic       di_erasure,
  output logic       di_first,
  output logic [7:0] di_position,
  output logic       di_good,
  output logic       stat_resync
);

  // assertions armed within the unit's own reset, at an edge where checks_allowed (assertions only)
  // shows the partition's rst_sym_n held as a real reset, because a random start state can break them.
  // Scan shift disarms them until the next reset, since every clock is clk_scan there.
  logic checks_armed = 1'b0;
  logic checks_on;

  always_ff @(posedge clk_sym) begin
    checks_armed <= !scan_en && (checks_armed || (checks_allowed && rst_n === 1'b0));
  end

  assign checks_on = checks_armed && rst_n && !scan_en;

  // clk_half a cycle earlier, for the crossing assertions
  // The crossing assertions run in the middle of each clk_sym cycle, where no clock changes, so they
  // read the real clk_half and the clk_half words without a race against the edge.
  logic half_before_q;

  always_ff @(negedge clk_sym) begin
    half_before_q <= clk_half;
  end

  localparam int BRANCHES = 16;
  localparam int FLUSH_CODEWORDS = 15;

  typedef logic [10:0] entry_t;

  // Branch j owns 15 - j groups of eight words, and the branches of one parity share a memory.
  function automatic logic [5:0] group_base(input int branch);
    int total;
    total = 0;
    for (int i = branch % 2; i < branch; i += 2) begin
      total += BRANCHES - 1 - i;
    end
    return 6'(total);
  endfunction

  function automatic logic [5:0] group_last(input int branch);
    return 6'(int'(group_base(branch)) + BRANCHES - 2 - branch);
  endfunction

  // configuration capture

  logic capture_config;
  logic rx_enable_q;
  logic erasure_enable_q;

  assign capture_config = phase[0];

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable_q <= 1'b0;
      erasure_enable_q <= 1'b0;
    end else if (capture_config) begin
      rx_enable_q <= cfg_rx_enable;
      erasure_enable_q <= cfg_erasure_enable;
    end
  end

  // multicycle path from clk_half: the capture edge must be a rising edge of clk_half
  always_ff @(negedge clk_sym) begin
    assert (!(checks_on && capture_config) || !clk_half)
      else $error("port_deinterleaver: configuration captured at an edge where clk_half does not rise");
  end

  // phy input register

  logic [9:0] rx_symbol_q;
  logic       rx_erasure_q;
  logic       rx_frame_q;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      rx_symbol_q <= '0;
      rx_erasure_q <= 1'b0;
      rx_frame_q <= 1'b0;
    end else begin
      rx_symbol_q <= phy_rx_symbol;
      rx_erasure_q <= phy_rx_erasure;
      rx_frame_q <= phy_rx_frame;
    end
  end

  // frame lock and position

  logic       locked_q;
  logic [7:0] position_q;
  logic       symbol_valid_q;
  logic       symbol_restart_q;
  entry_t     symbol_entry_q;
  logic       resync_q;

  logic [7:0] expected_position;
  logic       lock_gained;
  logic       resync;

  assign expected_position = position_q + 8'd1;
  assign lock_gained = rx_enable_q && !locked_q && rx_frame_q;
  assign resync = rx_enable_q && locked_q && rx_frame_q && expected_position != 8'd0;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      position_q <= '0;
      symbol_valid_q <= 1'b0;
      symbol_restart_q <= 1'b0;
      symbol_entry_q <= '0;
      resync_q <= 1'b0;
    end else begin
      symbol_entry_q <= {rx_erasure_q, rx_symbol_q};
      resync_q <= resync;
      if (!rx_enable_q) begin
        locked_q <= 1'b0;
        symbol_valid_q <= 1'b0;
        symbol_restart_q <= 1'b0;
      end else if (lock_gained || resync) begin
        locked_q <= 1'b1;
        position_q <= 8'd0;
        symbol_valid_q <= 1'b1;
        symbol_restart_q <= 1'b1;
      end else begin
        position_q <= expected_position;
        symbol_valid_q <= locked_q;
        symbol_restart_q <= 1'b0;
      end
    end
  end

  // resync status, one report a clk_half cycle
  // A marker on consecutive symbols gives a resync every cycle, twice the rate of the reports, so the
  // resyncs not yet reported wait in a count. It saturates at three, and a resync beyond that is lost.

  logic [1:0] resync_waiting_q;
  logic [2:0] resync_due;
  logic       load_status;

  assign load_status = !phase[0];
  assign resync_due = {1'b0, resync_waiting_q} + {2'd0, resync_q};

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      resync_waiting_q <= '0;
      stat_resync <= 1'b0;
    end else if (load_status) begin
      stat_resync <= resync_due != 3'd0;
      resync_waiting_q <= (resync_due != 3'd0) ? 2'(resync_due - 3'd1) : 2'd0;
    end else if (resync_q && resync_waiting_q != 2'd3) begin
      resync_waiting_q <= resync_waiting_q + 2'd1;
    end
  end

  // stat_resync is captured on clk_half, so it may change only where clk_half falls
  logic stat_resync_before_q;

  always_ff @(negedge clk_sym) begin
    stat_resync_before_q <= stat_resync;
    assert (!checks_on || stat_resync === stat_resync_before_q || (half_before_q && !clk_half))
      else $error("port_deinterleaver: stat_resync changed at an edge where clk_half does not fall");
  end

  // word groups, one step a codeword

  logic [5:0] group_q [BRANCHES-1];
  logic       advance_groups;
  logic       group_clk;

  assign advance_groups = symbol_valid_q && position_q == 8'd255;

  clock_gate u_group_gate (
    .clk(clk_sym),
    .enable(advance_groups),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < BRANCHES - 1; j++) begin
        group_q[j] <= group_base(j);
      end
    end else begin
      for (int j = 0; j < BRANCHES - 1; j++) begin
        if (group_q[j] == group_last(j)) begin
          group_q[j] <= group_base(j);
        end else begin
          group_q[j] <= group_q[j] + 6'd1;
        end
      end
    end
  end

  // symbol fields for the memory access

  logic [3:0] symbol_branch;
  logic       symbol_odd_visit;
  logic [8:0] symbol_address;
  logic       symbol_first;

  assign symbol_branch = position_q[3:0];
  assign symbol_odd_visit = position_q[4];
  assign symbol_first = position_q == 8'd0;

  always_comb begin
    symbol_address = {6'd0, position_q[7:5]};
    for (int j = 0; j < BRANCHES - 1; j++) begin
      if (symbol_branch == 4'(j)) begin
        symbol_address = {group_q[j], position_q[7:5]};
      end
    end
  end

  // earlier symbol of each clk_half pair

  logic       early_clk;
  logic       early_valid_q;
  entry_t     early_entry_q;
  logic [3:0] early_branch_q;
  logic       early_odd_visit_q;
  logic [8:0] early_address_q;
  logic       early_first_q;
  logic       early_restart_q;

  clock_gate u_early_gate (
    .clk(clk_sym),
    .enable(phase[0]),
    .test_enable(scan_en),
    .gated_clk(early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid_q <= 1'b0;
      early_entry_q <= '0;
      early_branch_q <= '0;
      early_odd_visit_q <= 1'b0;
      early_address_q <= '0;
      early_first_q <= 1'b0;
      early_restart_q <= 1'b0;
    end else begin
      early_valid_q <= symbol_valid_q;
      early_entry_q <= symbol_entry_q;
      early_branch_q <= symbol_branch;
      early_odd_visit_q <= symbol_odd_visit;
      early_address_q <= symbol_address;
      early_first_q <= symbol_first;
      early_restart_q <= symbol_restart_q;
    end
  end

  // pair routing, even branches to sram a and odd to sram b

  logic early_kept;
  logic even_from_later;
  logic odd_from_later;

  // Only a resync can put two branches of one parity in a pair. The older symbol is dropped, since it
  // belongs to a codeword that is flushed anyway.
  assign early_kept = early_valid_q && !(symbol_valid_q && early_branch_q[0] == symbol_branch[0]);
  assign even_from_later = symbol_valid_q && !symbol_branch[0];
  assign odd_from_later = symbol_valid_q && symbol_branch[0];

  // pair crossing register

  logic       pair_clk;
  logic       load_pair;

  logic       pair_even_valid_q;
  logic       pair_even_write_q;
  logic [8:0] pair_even_address_q;
  entry_t     pair_even_entry_q;
  logic [2:0] pair_even_index_q;

  logic       pair_odd_valid_q;
  logic       pair_odd_write_q;
  logic [8:0] pair_odd_address_q;
  entry_t     pair_odd_entry_q;
  logic [2:0] pair_odd_index_q;
  logic       pair_odd_bypass_q;

  logic [1:0] pair_slot_valid_q;
  logic [1:0] pair_slot_odd_q;
  logic [1:0] pair_slot_first_q;
  logic [1:0] pair_slot_restart_q;

  assign load_pair = !phase[0];

  clock_gate u_pair_gate (
    .clk(clk_sym),
    .enable(load_pair),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_even_valid_q <= 1'b0;
      pair_even_write_q <= 1'b0;
      pair_even_address_q <= '0;
      pair_even_entry_q <= '0;
      pair_even_index_q <= '0;
      pair_odd_valid_q <= 1'b0;
      pair_odd_write_q <= 1'b0;
      pair_odd_address_q <= '0;
      pair_odd_entry_q <= '0;
      pair_odd_index_q <= '0;
      pair_odd_bypass_q <= 1'b0;
      pair_slot_valid_q <= '0;
      pair_slot_odd_q <= '0;
      pair_slot_first_q <= '0;
      pair_slot_restart_q <= '0;
    end else begin
      pair_even_valid_q <= even_from_later || (early_kept && !early_branch_q[0]);
      if (even_from_later) begin
        pair_even_write_q <= symbol_odd_visit;
        pair_even_address_q <= symbol_address;
        pair_even_entry_q <= symbol_entry_q;
        pair_even_index_q <= symbol_branch[3:1];
      end else begin
        pair_even_write_q <= early_odd_visit_q;
        pair_even_address_q <= early_address_q;
        pair_even_entry_q <= early_entry_q;
        pair_even_index_q <= early_branch_q[3:1];
      end

      pair_odd_valid_q <= odd_from_later || (early_kept && early_branch_q[0]);
      if (odd_from_later) begin
        pair_odd_write_q <= symbol_odd_visit;
        pair_odd_address_q <= symbol_address;
        pair_odd_entry_q <= symbol_entry_q;
        pair_odd_index_q <= symbol_branch[3:1];
        pair_odd_bypass_q <= symbol_branch == 4'd15;
      end else begin
        pair_odd_write_q <= early_odd_visit_q;
        pair_odd_address_q <= early_address_q;
        pair_odd_entry_q <= early_entry_q;
        pair_odd_index_q <= early_branch_q[3:1];
        pair_odd_bypass_q <= early_branch_q == 4'd15;
      end

      pair_slot_valid_q <= {symbol_valid_q, early_kept};
      pair_slot_odd_q <= {symbol_branch[0], early_branch_q[0]};
      pair_slot_first_q <= {symbol_first, early_first_q};
      pair_slot_restart_q <= {symbol_restart_q, early_restart_q};
    end
  end

  // The pair register is captured on clk_half, so it may load and change only where clk_half falls.
  logic [58:0] pair_word;
  logic [58:0] pair_word_before_q;

  assign pair_word = {pair_even_valid_q, pair_even_write_q, pair_even_address_q, pair_even_entry_q, pair_even_index_q,
                      pair_odd_valid_q, pair_odd_write_q, pair_odd_address_q, pair_odd_entry_q, pair_odd_index_q,
                      pair_odd_bypass_q, pair_slot_valid_q, pair_slot_odd_q, pair_slot_first_q, pair_slot_restart_q};

  always_ff @(negedge clk_sym) begin
    pair_word_before_q <= pair_word;
    assert (!(checks_on && load_pair) || clk_half)
      else $error("port_deinterleaver: pair register loaded at an edge where clk_half does not fall");
    assert (!checks_on || pair_word === pair_word_before_q || (half_before_q && !clk_half))
      else $error("port_deinterleaver: pair register changed at an edge where clk_half does not fall");
  end

  // sram inputs, loaded every clk_half edge from the pair

  entry_t     even_write_hold [8];
  entry_t     odd_write_hold [7];

  logic       even_write_enable_q;
  logic       even_read_enable_q;
  logic [8:0] even_address_q;
  entry_t     even_write_new_q;
  entry_t     even_write_old_q;
  logic       odd_write_enable_q;
  logic       odd_read_enable_q;
  logic [8:0] odd_address_q;
  entry_t     odd_write_new_q;
  entry_t     odd_write_old_q;

  entry_t     even_held_entry;
  entry_t     odd_held_entry;

  assign even_held_entry = even_write_hold[pair_even_index_q];

  always_comb begin
    odd_held_entry = '0;
    for (int i = 0; i < 7; i++) begin
      if (pair_odd_index_q == 3'(i)) begin
        odd_held_entry = odd_write_hold[i];
      end
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      even_write_enable_q <= 1'b0;
      even_read_enable_q <= 1'b0;
      even_address_q <= '0;
      even_write_new_q <= '0;
      even_write_old_q <= '0;
      odd_write_enable_q <= 1'b0;
      odd_read_enable_q <= 1'b0;
      odd_address_q <= '0;
      odd_write_new_q <= '0;
      odd_write_old_q <= '0;
    end else begin
      even_write_enable_q <= pair_even_valid_q && pair_even_write_q;
      even_read_enable_q <= pair_even_valid_q && !pair_even_write_q;
      even_address_q <= pair_even_address_q;
      even_write_new_q <= pair_even_entry_q;
      even_write_old_q <= even_held_entry;
      odd_write_enable_q <= pair_odd_valid_q && !pair_odd_bypass_q && pair_odd_write_q;
      odd_read_enable_q <= pair_odd_valid_q && !pair_odd_bypass_q && !pair_odd_write_q;
      odd_address_q <= pair_odd_address_q;
      odd_write_new_q <= pair_odd_entry_q;
      odd_write_old_q <= odd_held_entry;
    end
  end

  // access state through the sram pipeline

  typedef struct packed {
    logic       even_valid;
    logic       even_write;
    logic [2:0] even_index;
    logic       odd_valid;
    logic       odd_write;
    logic [2:0] odd_index;
    logic       odd_bypass;
    logic [1:0] slot_valid;
    logic [1:0] slot_odd;
    logic [1:0] slot_first;
    logic [1:0] slot_restart;
  } access_t;

  access_t access_q;
  access_t access_wait_q;
  access_t access_read_q;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= '0;
      access_wait_q <= '0;
      access_read_q <= '0;
    end else begin
      access_q.even_valid <= pair_even_valid_q;
      access_q.even_write <= pair_even_write_q;
      access_q.even_index <= pair_even_index_q;
      access_q.odd_valid <= pair_odd_valid_q;
      access_q.odd_write <= pair_odd_write_q;
      access_q.odd_index <= pair_odd_index_q;
      access_q.odd_bypass <= pair_odd_bypass_q;
      access_q.slot_valid <= pair_slot_valid_q;
      access_q.slot_odd <= pair_slot_odd_q;
      access_q.slot_first <= pair_slot_first_q;
      access_q.slot_restart <= pair_slot_restart_q;
      access_wait_q <= access_q;
      access_read_q <= access_wait_q;
    end
  end

  // even-visit entries wait one branch period for their partner

  for (genvar i = 0; i < 8; i++) begin : g_even_write_hold
    logic   hold_clk;
    entry_t held_q;

    clock_gate u_gate (
      .clk(clk_half),
      .enable(access_q.even_valid && !access_q.even_write && access_q.even_index == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_q <= even_write_new_q;
    end

    assign even_write_hold[i] = held_q;
  end

  for (genvar i = 0; i < 7; i++) begin : g_odd_write_hold
    logic   hold_clk;
    entry_t held_q;

    clock_gate u_gate (
      .clk(clk_half),
      .enable(access_q.odd_valid && !access_q.odd_bypass && !access_q.odd_write && access_q.odd_index == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_q <= odd_write_new_q;
    end

    assign odd_write_hold[i] = held_q;
  end

  // branch 15 has no storage

  entry_t bypass_entry_q;
  logic   bypass_clk;

  clock_gate u_bypass_gate (
    .clk(clk_half),
    .enable(access_q.odd_valid && access_q.odd_bypass),
    .test_enable(scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_entry_q <= odd_write_new_q;
  end

  // memories

  logic [31:0] even_read_data;
  logic [31:0] odd_read_data;

  sram_2p_512x32 u_sram_even (
    .clk(clk_half),
    .rst_n(rst_n),
    .checks_allowed(checks_armed),
    .write_enable(even_write_enable_q),
    .write_address(even_address_q),
    .write_data({5'd0, even_write_new_q, 5'd0, even_write_old_q}),
    .read_enable(even_read_enable_q),
    .read_address(even_address_q),
    .read_data(even_read_data)
  );

  sram_2p_512x32 u_sram_odd (
    .clk(clk_half),
    .rst_n(rst_n),
    .checks_allowed(checks_armed),
    .write_enable(odd_write_enable_q),
    .write_address(odd_address_q),
    .write_data({5'd0, odd_write_new_q, 5'd0, odd_write_old_q}),
    .read_enable(odd_read_enable_q),
    .read_address(odd_address_q),
    .read_data(odd_read_data)
  );

  // read data registers beside the memories

  entry_t even_read_low_q;
  entry_t even_read_high_q;
  entry_t odd_read_low_q;
  entry_t odd_read_high_q;

  always_ff @(posedge clk_half) begin
    even_read_low_q <= even_read_data[10:0];
    even_read_high_q <= even_read_data[26:16];
    odd_read_low_q <= odd_read_data[10:0];
    odd_read_high_q <= odd_read_data[26:16];
  end

  // the second entry of a word leaves on the next visit

  entry_t even_read_hold [8];
  entry_t odd_read_hold [7];

  for (genvar i = 0; i < 8; i++) begin : g_even_read_hold
    logic   hold_clk;
    entry_t held_q;

    clock_gate u_gate (
      .clk(clk_half),
      .enable(access_read_q.even_valid && !access_read_q.even_write && access_read_q.even_index == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_q <= even_read_high_q;
    end

    assign even_read_hold[i] = held_q;
  end

  for (genvar i = 0; i < 7; i++) begin : g_odd_read_hold
    logic   hold_clk;
    entry_t held_q;

    clock_gate u_gate (
      .clk(clk_half),
      .enable(access_read_q.odd_valid && !access_read_q.odd_bypass && !access_read_q.odd_write && access_read_q.odd_index == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_q <= odd_read_high_q;
    end

    assign odd_read_hold[i] = held_q;
  end

  // entries leaving each memory side

  entry_t even_out;
  entry_t odd_out;

  always_comb begin
    even_out = even_read_low_q;
    if (access_read_q.even_write) begin
      even_out = even_read_hold[access_read_q.even_index];
    end
  end

  always_comb begin
    odd_out = odd_read_low_q;
    if (access_read_q.odd_bypass) begin
      odd_out = bypass_entry_q;
    end else if (access_read_q.odd_write) begin
      for (int i = 0; i < 7; i++) begin
        if (access_read_q.odd_index == 3'(i)) begin
          odd_out = odd_read_hold[i];
        end
      end
    end
  end

  // capture back on clk_sym at the edge that ends the clk_half cycle

  logic       load_capture;
  entry_t     capture_entry_q [2];
  logic [1:0] capture_valid_q;
  logic [1:0] capture_first_q;
  logic [1:0] capture_restart_q;

  assign load_capture = phase[0];

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      capture_entry_q[0] <= '0;
      capture_entry_q[1] <= '0;
      capture_valid_q <= '0;
      capture_first_q <= '0;
      capture_restart_q <= '0;
    end else if (load_capture) begin
      capture_entry_q[0] <= access_read_q.slot_odd[0] ? odd_out : even_out;
      capture_entry_q[1] <= access_read_q.slot_odd[1] ? odd_out : even_out;
      capture_valid_q <= access_read_q.slot_valid;
      capture_first_q <= access_read_q.slot_first;
      capture_restart_q <= access_read_q.slot_restart;
    end
  end

  // multicycle path from clk_half: the capture edge must be a rising edge of clk_half, and the word
  // must be the one launched at the rising edge before, unchanged since
  logic [40:0] capture_source;
  logic [40:0] capture_source_before_q;

  assign capture_source = {access_read_q, even_out, odd_out};

  always_ff @(negedge clk_sym) begin
    capture_source_before_q <= capture_source;
    assert (!(checks_on && load_capture) || !clk_half)
      else $error("port_deinterleaver: memory word captured at an edge where clk_half does not rise");
    assert (!(checks_on && load_capture) || capture_source === capture_source_before_q)
      else $error("port_deinterleaver: memory word changed at the clk_sym edge before its capture");
  end

  // back to one symbol a cycle

  logic   out_valid_q;
  entry_t out_entry_q;
  logic   out_first_q;
  logic   out_restart_q;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_entry_q <= '0;
      out_first_q <= 1'b0;
      out_restart_q <= 1'b0;
    end else begin
      out_valid_q <= capture_valid_q[phase[0]];
      out_entry_q <= capture_entry_q[phase[0]];
      out_first_q <= capture_first_q[phase[0]];
      out_restart_q <= capture_restart_q[phase[0]];
    end
  end

  // output stream and flush

  logic [3:0] flush_count_q;
  logic [3:0] flush_count_next;

  always_comb begin
    flush_count_next = flush_count_q;
    if (out_restart_q) begin
      flush_count_next = 4'd0;
    end else if (flush_count_q != 4'(FLUSH_CODEWORDS)) begin
      flush_count_next = flush_count_q + 4'd1;
    end
  end

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      di_valid <= 1'b0;
      di_symbol <= '0;
      di_erasure <= 1'b0;
      di_first <= 1'b0;
      di_position <= '0;
      di_good <= 1'b0;
      flush_count_q <= '0;
    end else begin
      di_valid <= out_valid_q;
      di_symbol <= out_entry_q[9:0];
      di_erasure <= out_entry_q[10] && erasure_enable_q;
      di_first <= out_valid_q && out_first_q;
      if (out_valid_q && out_first_q) begin
        di_position <= 8'd0;
        flush_count_q <= flush_count_next;
        di_good <= flush_count_next == 4'(FLUSH_CODEWORDS);
      end else if (out_valid_q) begin
        di_position <= di_position + 8'd1;
      end
    end
  end

endmodule
