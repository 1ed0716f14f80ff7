module codeword_buffer #(
  parameter int PE_COUNT = 9
) (
  input  logic              clk_sym,
  input  logic              clk_half,
  input  logic              rst_n,
  input  logic [1:0]        phase,
  input  logic              scan_en,
  input  logic              checks_allowed,

  input  logic              di_valid,
  input  logic [9:0]        di_symbol,

  input  logic              list_done,
  input  logic [15:0][17:0] list,
  input  logic [4:0]        list_count,
  input  logic              list_failed,
  input  logic              list_good,

  output logic              cb_valid,
  output logic              cb_data,
  output logic [9:0]        cb_symbol,
  output logic              cb_failed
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

  // clk_half a cycle earlier, for the crossing assertions in the middle of each clk_sym cycle
  logic half_before_q;

  always_ff @(negedge clk_sym) begin
    half_before_q <= clk_half;
  end

  // The key equation takes 40 folds of ceil(17 / PE_COUNT) cycles, so the list is done 514 + 40 * FOLD
  // cycles after symbol 0 leaves the deinterleaver. Symbol 0 is looked up 16 cycles after the list
  // is done, which with the fixed pipeline stages gives a lag of 260 + 20 * FOLD words (300 at PE_COUNT 9).
  localparam int FOLD = (17 + PE_COUNT - 1) / PE_COUNT;
  localparam int LAG_WORDS = 260 + 20 * FOLD;
  localparam int START_DELAY = 15;
  localparam int DATA_SYMBOLS = 240;

  // input register

  logic       in_valid_q;
  logic [9:0] in_symbol_q;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_symbol_q <= '0;
    end else begin
      in_valid_q <= di_valid;
      in_symbol_q <= di_symbol;
    end
  end

  // earlier symbol of each clk_half pair

  logic       early_clk;
  logic       early_valid_q;
  logic [9:0] early_symbol_q;

  clock_gate u_early_gate (
    .clk(clk_sym),
    .enable(phase[0]),
    .test_enable(scan_en),
    .gated_clk(early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid_q <= 1'b0;
      early_symbol_q <= '0;
    end else begin
      early_valid_q <= in_valid_q;
      early_symbol_q <= in_symbol_q;
    end
  end

  // readout schedule, started by the list

  logic       start_armed_q;
  logic [3:0] start_delay_q;
  logic       readout_active_q;
  logic [7:0] readout_position_q;
  logic       codeword_good_q;
  logic       codeword_failed_q;
  logic [4:0] list_pointer_q;
  logic       start_readout;
  logic       fetch;

  assign start_readout = start_armed_q && start_delay_q == 4'd1;
  assign fetch = start_armed_q || (readout_active_q && readout_position_q < 8'(DATA_SYMBOLS));

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      start_armed_q <= 1'b0;
      start_delay_q <= '0;
    end else if (list_done) begin
      start_armed_q <= 1'b1;
      start_delay_q <= 4'(START_DELAY);
    end else if (start_armed_q) begin
      start_delay_q <= start_delay_q - 4'd1;
      if (start_readout) begin
        start_armed_q <= 1'b0;
      end
    end
  end

  // the list is replaced at the next done, which must not come before data symbol 239 is looked up
  always_ff @(posedge clk_sym) begin
    if (list_done && readout_active_q) begin
      assert (!checks_armed || (readout_position_q >= 8'(DATA_SYMBOLS)))
        else $error("codeword_buffer: list replaced before data symbol 239 was read");
    end
  end

  // pair crossing register

  logic       pair_clk;
  logic       load_pair;
  logic       pair_valid_q;
  logic [9:0] pair_symbol_q [2];
  logic       pair_fetch_q;

  assign load_pair = !phase[0];

  clock_gate u_pair_gate (
    .clk(clk_sym),
    .enable(load_pair),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_symbol_q[0] <= '0;
      pair_symbol_q[1] <= '0;
      pair_fetch_q <= 1'b0;
    end else begin
      pair_valid_q <= early_valid_q || in_valid_q;
      pair_symbol_q[0] <= early_symbol_q;
      pair_symbol_q[1] <= in_symbol_q;
      pair_fetch_q <= fetch;
    end
  end

  // The pair register is captured on clk_half, so it may load and change only where clk_half falls.
  logic [21:0] pair_word;
  logic [21:0] pair_word_before_q;

  assign pair_word = {pair_valid_q, pair_symbol_q[1], pair_symbol_q[0], pair_fetch_q};

  always_ff @(negedge clk_sym) begin
    pair_word_before_q <= pair_word;
    assert (!(checks_on && load_pair) || clk_half)
      else $error("codeword_buffer: pair register loaded at an edge where clk_half does not fall");
    assert (!checks_on || pair_word === pair_word_before_q || (half_before_q && !clk_half))
      else $error("codeword_buffer: pair register changed at an edge where clk_half does not fall");
  end

  // fixed-lag delay line in sram c

  logic        write_enable_q;
  logic [8:0]  write_address_q;
  logic [9:0]  write_symbol_q [2];
  logic        read_enable_q;
  logic [8:0]  read_address_q;
  logic [31:0] read_data;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      write_symbol_q[0] <= '0;
      write_symbol_q[1] <= '0;
      read_enable_q <= 1'b0;
      read_address_q <= 9'(-LAG_WORDS);
    end else begin
      write_enable_q <= pair_valid_q;
      write_address_q <= write_address_q + 9'd1;
      write_symbol_q[0] <= pair_symbol_q[0];
      write_symbol_q[1] <= pair_symbol_q[1];
      read_enable_q <= pair_fetch_q;
      read_address_q <= read_address_q + 9'd1;
    end
  end

  sram_2p_512x32 u_sram (
    .clk(clk_half),
    .rst_n(rst_n),
    .checks_allowed(checks_armed),
    .write_enable(write_enable_q),
    .write_address(write_address_q),
    .write_data({6'd0, write_symbol_q[1], 6'd0, write_symbol_q[0]}),
    .read_enable(read_enable_q),
    .read_address(read_address_q),
    .read_data(read_data)
  );

  logic [9:0] read_symbol_q [2];

  always_ff @(posedge clk_half) begin
    read_symbol_q[0] <= read_data[9:0];
    read_symbol_q[1] <= read_data[25:16];
  end

  // capture on clk_sym at the edge that ends the clk_half cycle

  logic       load_capture;
  logic [9:0] capture_symbol_q [2];

  assign load_capture = phase[0];

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      capture_symbol_q[0] <= '0;
      capture_symbol_q[1] <= '0;
    end else if (load_capture) begin
      capture_symbol_q[0] <= read_symbol_q[0];
      capture_symbol_q[1] <= read_symbol_q[1];
    end
  end

  // multicycle path from clk_half: the capture edge must be a rising edge of clk_half, and the read
  // register must hold the word launched at the rising edge before
  logic [19:0] read_word_before_q;

  always_ff @(negedge clk_sym) begin
    read_word_before_q <= {read_symbol_q[1], read_symbol_q[0]};
    assert (!(checks_on && load_capture) || !clk_half)
      else $error("codeword_buffer: read word captured at an edge where clk_half does not rise");
    assert (!(checks_on && load_capture) || {read_symbol_q[1], read_symbol_q[0]} === read_word_before_q)
      else $error("codeword_buffer: read word changed at the clk_sym edge before its capture");
  end

  // correction from the list, in increasing position

  logic [17:0] list_entry;
  logic        list_match;
  logic [9:0]  error_value;

  assign list_entry = list[list_pointer_q[3:0]];
  assign list_match = readout_active_q && !codeword_failed_q && list_pointer_q < list_count && list_entry[17:10] == readout_position_q;
  assign error_value = list_match ? list_entry[9:0] : 10'd0;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      readout_active_q <= 1'b0;
      readout_position_q <= '0;
      codeword_good_q <= 1'b0;
      codeword_failed_q <= 1'b0;
      list_pointer_q <= '0;
    end else if (start_readout) begin
      readout_active_q <= 1'b1;
      readout_position_q <= 8'd0;
      codeword_good_q <= list_good;
      codeword_failed_q <= list_failed;
      list_pointer_q <= '0;
    end else if (readout_active_q) begin
      readout_position_q <= readout_position_q + 8'd1;
      if (readout_position_q == 8'd255) begin
        readout_active_q <= 1'b0;
      end
      if (list_match) begin
        list_pointer_q <= list_pointer_q + 5'd1;
      end
    end
  end

  // corrected symbol and output register

  logic       corrected_valid_q;
  logic       corrected_data_q;
  logic       corrected_failed_q;
  logic [9:0] corrected_symbol_q;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid_q <= 1'b0;
      corrected_data_q <= 1'b0;
      corrected_failed_q <= 1'b0;
      corrected_symbol_q <= '0;
      cb_valid <= 1'b0;
      cb_data <= 1'b0;
      cb_failed <= 1'b0;
      cb_symbol <= '0;
    end else begin
      corrected_valid_q <= readout_active_q && codeword_good_q;
      corrected_data_q <= readout_position_q < 8'(DATA_SYMBOLS);
      corrected_failed_q <= codeword_failed_q;
      corrected_symbol_q <= capture_symbol_q[phase[0]] ^ error_value;
      cb_valid <= corrected_valid_q;
      cb_data <= corrected_data_q;
      cb_failed <= corrected_failed_q;
      cb_symbol <= corrected_symbol_q;
    end
  end

endmodule
