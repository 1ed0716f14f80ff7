`timescale 1ns/1ps

module xcheck_top_tb;

  localparam real PERIOD_NS = 5.714;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 24;
  localparam int RUN_CYCLES = 400;

  logic clk_sym = 0;
  logic clk_scan = 0;
  logic host_clk;
  logic rst_n;
  logic [19:0] scan_out;

  logic [9:0] rx_symbol = 0;
  logic rx_frame = 0;
  logic [3:0] tx_clk;
  logic [3:0][9:0] tx_symbol;
  logic [3:0] tx_frame;

  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [2:0] m_axis_tdest;
  logic [31:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic s_axis_tready;

  fec_top dut (
    .clk_sym(clk_sym),
    .clk_scan(clk_scan),
    .host_clk(host_clk),
    .rst_sym_n(rst_n),
    .rst_half_n(rst_n),
    .rst_qtr_n(rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .phy0_rx_symbol(rx_symbol),
    .phy0_rx_erasure(1'b0),
    .phy0_rx_frame(rx_frame),
    .phy0_tx_clk(tx_clk[0]),
    .phy0_tx_symbol(tx_symbol[0]),
    .phy0_tx_frame(tx_frame[0]),
    .phy1_rx_symbol(rx_symbol),
    .phy1_rx_erasure(1'b0),
    .phy1_rx_frame(rx_frame),
    .phy1_tx_clk(tx_clk[1]),
    .phy1_tx_symbol(tx_symbol[1]),
    .phy1_tx_frame(tx_frame[1]),
    .phy2_rx_symbol(rx_symbol),
    .phy2_rx_erasure(1'b0),
    .phy2_rx_frame(rx_frame),
    .phy2_tx_clk(tx_clk[2]),
    .phy2_tx_symbol(tx_symbol[2]),
    .phy2_tx_frame(tx_frame[2]),
    .phy3_rx_symbol(rx_symbol),
    .phy3_rx_erasure(1'b0),
    .phy3_rx_frame(rx_frame),
    .phy3_tx_clk(tx_clk[3]),
    .phy3_tx_symbol(tx_symbol[3]),
    .phy3_tx_frame(tx_frame[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .s_axis_tdata(32'd0),
    .s_axis_tkeep(4'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tdest(3'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready)
  );

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk_sym = 1;
      #(PERIOD_NS / 2.0) clk_sym = 0;
    end
  end

  initial begin
    forever begin
      #20 clk_scan = ~clk_scan;
    end
  end

  // receive symbols from a 10-bit LFSR, a frame marker every 256 symbols
  int cycle = 0;

  always @(posedge clk_sym) begin
    cycle <= cycle + 1;
    rx_symbol <= (rx_symbol == 0) ? 10'h001 : {rx_symbol[8:0], rx_symbol[9] ^ rx_symbol[6]};
    rx_frame <= (cycle % 256 == 255);
  end

  // control outputs, sampled in the middle of every clk_sym cycle
  string names[$] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axis_tkeep", "s_axis_tready", "host_clk",
                      "phy0_tx_frame", "phy1_tx_frame", "phy2_tx_frame", "phy3_tx_frame",
                      "phy0_tx_clk", "phy1_tx_clk", "phy2_tx_clk", "phy3_tx_clk"};
  int unknown_count[string];
  int first_unknown[string];
  int samples = 0;

  function automatic void sample(string name, logic [31:0] value);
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
      sample("m_axis_tvalid", m_axis_tvalid);
      sample("m_axis_tlast", m_axis_tlast);
      sample("m_axis_tuser", m_axis_tuser);
      sample("m_axis_tkeep", m_axis_tkeep);
      sample("s_axis_tready", s_axis_tready);
      sample("host_clk", host_clk);
      for (int port = 0; port < 4; port++) begin
        sample($sformatf("phy%0d_tx_frame", port), tx_frame[port]);
        sample($sformatf("phy%0d_tx_clk", port), tx_clk[port]);
      end
    end
  end

  // resets from power-up, then free running
  initial begin
    foreach (names[i]) begin
      unknown_count[names[i]] = 0;
    end

    // the reset pins start unknown, so the asynchronous clears see a falling edge
    #1 rst_n = 0;

    repeat (RESET_CYCLES) @(posedge clk_sym);
    #1 rst_n = 1;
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
    $display("xcheck: fec_top, %0d samples of %0d outputs from cycle %0d, reset released in cycle %0d",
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
