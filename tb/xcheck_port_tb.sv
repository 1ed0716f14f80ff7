`timescale 1ns/1ps

module xcheck_port_tb;

  localparam real PERIOD_NS = 5.714;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk_sym = 0;
  logic [1:0] phase = 2'd3;
  logic [1:0] next_phase;
  logic clk_half;
  logic clk_qtr;
  logic rst_n;
  logic release_request = 0;
  logic [3:0] scan_out;

  logic [9:0] rx_symbol = 0;
  logic rx_frame = 0;
  logic phy_tx_clk;
  logic [9:0] phy_tx_symbol;
  logic phy_tx_frame;

  logic [7:0] dn_data;
  logic dn_valid;
  logic dn_first;
  logic dn_last;
  logic dn_error;
  logic up_ready;
  logic stat_valid;
  logic [4:0] stat_corrected;
  logic [4:0] stat_erasures;
  logic stat_failed;
  logic stat_resync;

  // divider as at the top: held in phase 3 during reset, both divided clocks low
  assign clk_half = ~phase[0];
  assign clk_qtr = ~phase[1];
  assign next_phase = rst_n ? phase + 2'd1 : 2'd3;

  fec_port dut (
    .clk_sym(clk_sym),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .rst_sym_n(rst_n),
    .rst_half_n(rst_n),
    .rst_qtr_n(rst_n),
    .div_phase(phase),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .phy_rx_symbol(rx_symbol),
    .phy_rx_erasure(1'b0),
    .phy_rx_frame(rx_frame),
    .phy_tx_clk(phy_tx_clk),
    .phy_tx_symbol(phy_tx_symbol),
    .phy_tx_frame(phy_tx_frame),
    .dn_data(dn_data),
    .dn_valid(dn_valid),
    .dn_first(dn_first),
    .dn_last(dn_last),
    .dn_error(dn_error),
    .up_data(32'd0),
    .up_keep(4'd0),
    .up_last(1'b0),
    .up_valid(1'b0),
    .up_ready(up_ready),
    .stat_valid(stat_valid),
    .stat_corrected(stat_corrected),
    .stat_erasures(stat_erasures),
    .stat_failed(stat_failed),
    .stat_resync(stat_resync),
    .cfg_rx_enable(1'b1),
    .cfg_tx_enable(1'b1),
    .cfg_erasure_enable(1'b1)
  );

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk_sym = 1;
      #(PERIOD_NS / 2.0) clk_sym = 0;
    end
  end

  // the top releases the partition's resets at an edge that begins phase 3
  int cycle = 0;

  always @(posedge clk_sym) begin
    cycle <= cycle + 1;
    phase <= next_phase;
    if (next_phase == 2'd3) begin
      rst_n <= release_request;
    end
    rx_symbol <= (rx_symbol == 0) ? 10'h001 : {rx_symbol[8:0], rx_symbol[9] ^ rx_symbol[6]};
    rx_frame <= (cycle % 256 == 255);
  end

  // control outputs, sampled in the middle of every clk_sym cycle
  string names[$] = '{"dn_valid", "dn_first", "dn_last", "dn_error", "up_ready", "stat_valid", "stat_failed",
                      "stat_resync", "phy_tx_frame", "phy_tx_clk"};
  int unknown_count[string];
  int first_unknown[string];
  int samples = 0;

  function automatic void sample(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown_count[name] == 0) begin
        first_unknown[name] = cycle;
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk_sym) begin
    if (cycle >= SETTLE_CYCLES) begin
      samples++;
      sample("dn_valid", dn_valid);
      sample("dn_first", dn_first);
      sample("dn_last", dn_last);
      sample("dn_error", dn_error);
      sample("up_ready", up_ready);
      sample("stat_valid", stat_valid);
      sample("stat_failed", stat_failed);
      sample("stat_resync", stat_resync);
      sample("phy_tx_frame", phy_tx_frame);
      sample("phy_tx_clk", phy_tx_clk);
    end
  end

  initial begin
    foreach (names[i]) begin
      unknown_count[names[i]] = 0;
    end

    // the reset pins start unknown, so the asynchronous clears see a falling edge
    #1 rst_n = 0;

    repeat (RESET_CYCLES) @(posedge clk_sym);
    release_request = 1;
    repeat (RUN_CYCLES) @(posedge clk_sym);
    @(negedge clk_sym);
    #1;

    if (samples == 0) begin
      $fatal(1, "xcheck: no samples taken");
    end
    foreach (names[i]) begin
      if (unknown_count[names[i]] > 0) begin
        $error("xcheck: %s unknown in %0d of %0d samples, first in cycle %0d",
               names[i], unknown_count[names[i]], samples, first_unknown[names[i]]);
      end
    end
    $display("xcheck: fec_port, %0d samples of %0d outputs from cycle %0d, reset released in cycle %0d",
             samples, names.size(), SETTLE_CYCLES, RESET_CYCLES);
    if (unknown_count.sum() with (int'(item)) == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (RESET_CYCLES + RUN_CYCLES + 100));
    $fatal(1, "xcheck: watchdog expired");
  end

endmodule
