module uplink_encoder
  import gf_pkg::*;
(
  input  logic        clk_sym,
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        rst_fifo_n,
  input  logic        rst_qtr_n,
  input  logic [1:0]  phase,
  input  logic        scan_en,
  input  logic        checks_allowed,

  input  logic        cfg_tx_enable,

  input  logic [31:0] up_data,
  input  logic [3:0]  up_keep,
  input  logic        up_last,
  input  logic        up_valid,
  output logic        up_ready,

  output logic [9:0]  phy_tx_symbol,
  output logic        phy_tx_frame
);

  // assertions armed within the unit's own reset, at an edge where checks_allowed (assertions only)
  // shows the partition's rst_sym_n held as a real reset, because a random start state can break them.
  // Scan shift disarms them until the next reset, since every clock is clk_scan there.
  logic checks_armed = 1'b0;
  logic checks_on;

  always_ff @(posedge clk_sym) begin
    checks_armed <= !scan_en && (checks_armed || (checks_allowed && rst_fifo_n === 1'b0));
  end

  assign checks_on = checks_armed && rst_fifo_n && !scan_en;

  // divided clocks a cycle earlier, for the crossing assertions in the middle of each clk_sym cycle
  logic half_before_q;
  logic qtr_before_q;

  always_ff @(negedge clk_sym) begin
    half_before_q <= clk_half;
    qtr_before_q <= clk_qtr;
  end

  localparam int DATA_SYMBOLS = 240;
  localparam int CHECK_SYMBOLS = 16;

  function automatic logic [CHECK_SYMBOLS:0][9:0] generator();
    logic [CHECK_SYMBOLS:0][9:0] coefficient;
    coefficient = '0;
    coefficient[0] = 10'h001;
    for (int root = 0; root < CHECK_SYMBOLS; root++) begin
      for (int j = CHECK_SYMBOLS; j > 0; j--) begin
        coefficient[j] = coefficient[j - 1] ^ gf_mul(coefficient[j], gf_alpha_pow(root));
      end
      coefficient[0] = gf_mul(coefficient[0], gf_alpha_pow(root));
    end
    return coefficient;
  endfunction

  localparam logic [CHECK_SYMBOLS:0][9:0] GENERATOR = generator();

  // clk_qtr half marker for clk_half logic

  logic qtr_phase_q;
  logic first_half_q;
  logic load_qtr_phase;

  assign load_qtr_phase = !phase[0];

  always_ff @(posedge clk_sym or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
      qtr_phase_q <= 1'b1;
    end else if (load_qtr_phase) begin
      qtr_phase_q <= phase[1];
    end
  end

  // qtr_phase_q is captured on clk_half, so it may load and change only where clk_half falls
  logic qtr_phase_before_q;

  always_ff @(negedge clk_sym) begin
    qtr_phase_before_q <= qtr_phase_q;
    assert (!(checks_on && load_qtr_phase) || clk_half)
      else $error("uplink_encoder: qtr_phase_q loaded at an edge where clk_half does not fall");
    assert (!checks_on || qtr_phase_q === qtr_phase_before_q || (half_before_q && !clk_half))
      else $error("uplink_encoder: qtr_phase_q changed at an edge where clk_half does not fall");
  end

  // high in the clk_half cycle that begins with phase 0
  always_ff @(posedge clk_half or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
      first_half_q <= 1'b0;
    end else begin
      first_half_q <= qtr_phase_q;
    end
  end

  // transmit enable onto clk_qtr

  logic tx_enable_half_q;
  logic tx_enable_q;
  logic load_tx_enable;

  assign load_tx_enable = first_half_q;

  always_ff @(posedge clk_half or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
      tx_enable_half_q <= 1'b0;
    end else if (load_tx_enable) begin
      tx_enable_half_q <= cfg_tx_enable;
    end
  end

  // tx_enable_half_q is captured on clk_qtr, so it may load and change only at the clk_half edge
  // where clk_qtr falls
  logic tx_enable_before_q;

  always_ff @(negedge clk_sym) begin
    tx_enable_before_q <= tx_enable_half_q;
    assert (!(checks_on && load_tx_enable && !clk_half) || clk_qtr)
      else $error("uplink_encoder: tx_enable_half_q loaded at a clk_half edge where clk_qtr does not fall");
    assert (!checks_on || tx_enable_half_q === tx_enable_before_q || (qtr_before_q && !clk_qtr))
      else $error("uplink_encoder: tx_enable_half_q changed at an edge where clk_qtr does not fall");
  end

  always_ff @(posedge clk_qtr or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
      tx_enable_q <= 1'b0;
    end else begin
      tx_enable_q <= tx_enable_half_q;
    end
  end

  // fifo and framer

  logic        read_available;
  logic [31:0] read_data;
  logic [3:0]  read_keep;
  logic        read_last;
  logic        read_take;
  logic [9:0]  data_symbol;

  logic [7:0]  position_q;
  logic        data_slot;

  assign data_slot = position_q < 8'(DATA_SYMBOLS);

  uplink_fifo u_fifo (
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .rst_n(rst_fifo_n),
    .first_half(first_half_q),
    .scan_en(scan_en),
    .checks_allowed(checks_armed),
    .up_data(up_data),
    .up_keep(up_keep),
    .up_last(up_last),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .read_available(read_available),
    .read_data(read_data),
    .read_keep(read_keep),
    .read_last(read_last),
    .read_take(read_take)
  );

  uplink_framer u_framer (
    .clk(clk_qtr),
    .rst_n(rst_fifo_n),
    .tx_enable(tx_enable_q),
    .data_slot(data_slot),
    .read_available(read_available),
    .read_data(read_data),
    .read_keep(read_keep),
    .read_last(read_last),
    .read_take(read_take),
    .symbol(data_symbol)
  );

  // systematic encoder, parity[15] is the highest power

  logic [CHECK_SYMBOLS-1:0][9:0] parity_q;
  logic [9:0]                    feedback;
  logic [CHECK_SYMBOLS-1:0][9:0] feedback_product;

  assign feedback = data_symbol ^ parity_q[CHECK_SYMBOLS-1];

  for (genvar j = 0; j < CHECK_SYMBOLS; j++) begin : g_tap
    gf_constant_multiplier #(
      .CONSTANT(GENERATOR[j])
    ) u_tap (
      .a(feedback),
      .product(feedback_product[j])
    );
  end

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      position_q <= '0;
      parity_q <= '0;
      phy_tx_symbol <= '0;
      phy_tx_frame <= 1'b0;
    end else begin
      position_q <= position_q + 8'd1;
      phy_tx_frame <= position_q == 8'd0;
      if (data_slot) begin
        phy_tx_symbol <= data_symbol;
        parity_q[0] <= feedback_product[0];
        for (int j = 1; j < CHECK_SYMBOLS; j++) begin
          parity_q[j] <= parity_q[j - 1] ^ feedback_product[j];
        end
      end else begin
        phy_tx_symbol <= parity_q[CHECK_SYMBOLS-1];
        parity_q <= {parity_q[CHECK_SYMBOLS-2:0], 10'd0};
      end
    end
  end

endmodule
