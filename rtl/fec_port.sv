module fec_port #(
  parameter int PE_COUNT = 9
) (
  input  logic       clk_sym,
  input  logic       clk_half,
  input  logic       clk_qtr,
  input  logic       rst_sym_n,
  input  logic       rst_half_n,
  input  logic       rst_qtr_n,
  input  logic [1:0] div_phase,

  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic [9:0] phy_rx_symbol,
  input  logic       phy_rx_erasure,
  input  logic       phy_rx_frame,
  output logic       phy_tx_clk,
  output logic [9:0] phy_tx_symbol,
  output logic       phy_tx_frame,

  output logic [7:0] dn_data,
  output logic       dn_valid,
  output logic       dn_first,
  output logic       dn_last,
  output logic       dn_error,

  input  logic [31:0] up_data,
  input  logic [3:0]  up_keep,
  input  logic        up_last,
  input  logic        up_valid,
  output logic        up_ready,

  output logic       stat_valid,
  output logic [4:0] stat_corrected,
  output logic [4:0] stat_erasures,
  output logic       stat_failed,
  output logic       stat_resync,

  input  logic       cfg_rx_enable,
  input  logic       cfg_tx_enable,
  input  logic       cfg_erasure_enable
);

  logic [1:0] phase_q;
  logic       uplink_rst_n;

  // div_phase is the phase of the cycle it is driven in, so the registered copy adds one. The divider
  // holds phase 3 in reset and releases at a phase-3 edge, which the reset value matches.
  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      phase_q <= 2'd3;
    end else begin
      phase_q <= div_phase + 2'd1;
    end
  end

  // assertions armed by a first rst_sym_n held at five clk_sym edges in a row, the shortest that the
  // top's reset registers give for the shortest pin pulse. A random start state of those registers
  // can fake a reset of at most four edges, and before a real reset the assertions can break.
  // Scan shift disarms them until the next reset, since every clock is clk_scan there and the divider
  // and its copies can leave shift out of step.
  logic checks_armed = 1'b0;
  logic reset_held;

  logic [2:0] reset_edges = 3'd0;

  assign reset_held = !scan_en && reset_edges >= 3'd4 && rst_sym_n === 1'b0;

  always_ff @(posedge clk_sym) begin
    if (scan_en || rst_sym_n !== 1'b0) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd7) begin
      reset_edges <= reset_edges + 3'd1;
    end
    checks_armed <= !scan_en && (checks_armed || reset_held);
  end

  // phase against the divided clocks, in the middle of each clk_sym cycle
  // Every crossing rule of the units rests on phase_q being the phase of the cycle, in which the
  // divider drives clk_half as NOT phase[0] and clk_qtr as NOT phase[1].
  always_ff @(negedge clk_sym) begin
    assert (!(checks_armed && rst_sym_n && !scan_en) || (clk_half == !phase_q[0] && clk_qtr == !phase_q[1]))
      else $error("fec_port: clk_half %b and clk_qtr %b in a cycle of phase %0d", clk_half, clk_qtr, phase_q);
  end

  // Both resets change only at phase-3 edges, where neither divided clock rises, so the product
  // cannot glitch at a live edge.
  assign uplink_rst_n = rst_half_n & rst_qtr_n;

  // receive path

  logic       di_valid;
  logic [9:0] di_symbol;
  logic       di_erasure;
  logic       di_first;
  logic [7:0] di_position;
  logic       di_good;

  port_deinterleaver u_deinterleaver (
    .clk_sym(clk_sym),
    .clk_half(clk_half),
    .rst_n(rst_half_n),
    .phase(phase_q),
    .scan_en(scan_en),
    .checks_allowed(reset_held),
    .cfg_rx_enable(cfg_rx_enable),
    .cfg_erasure_enable(cfg_erasure_enable),
    .phy_rx_symbol(phy_rx_symbol),
    .phy_rx_erasure(phy_rx_erasure),
    .phy_rx_frame(phy_rx_frame),
    .di_valid(di_valid),
    .di_symbol(di_symbol),
    .di_erasure(di_erasure),
    .di_first(di_first),
    .di_position(di_position),
    .di_good(di_good),
    .stat_resync(stat_resync)
  );

  // syndromes and erasure locator

  logic             syndrome_done;
  logic [15:0][9:0] syndrome;
  logic             syndrome_good;
  logic             locator_done;
  logic [16:0][9:0] gamma;
  logic [8:0]       locator_erasure_count;
  logic             too_many;

  rs_syndrome u_syndrome (
    .clk(clk_sym),
    .rst_n(rst_half_n),
    .valid(di_valid),
    .symbol(di_symbol),
    .first(di_first),
    .good_in(di_good),
    .done(syndrome_done),
    .syndrome(syndrome),
    .good(syndrome_good)
  );

  rs_erasure_locator u_erasure_locator (
    .clk(clk_sym),
    .rst_n(rst_half_n),
    .valid(di_valid),
    .erasure(di_erasure),
    .position(di_position),
    .first(di_first),
    .done(locator_done),
    .gamma(gamma),
    .erasure_count(locator_erasure_count),
    .too_many(too_many)
  );

  // key equation

  logic             key_done;
  logic [16:0][9:0] lambda;
  logic [15:0][9:0] omega;
  logic [4:0]       degree;
  logic [8:0]       key_erasure_count;
  logic             fail_early;
  logic             key_good;

  rs_key_equation #(
    .PE_COUNT(PE_COUNT)
  ) u_key_equation (
    .clk(clk_sym),
    .rst_n(rst_half_n),
    .start(syndrome_done),
    .syndrome(syndrome),
    .gamma(gamma),
    .erasure_count_in(locator_erasure_count),
    .too_many(too_many),
    .good_in(syndrome_good),
    .done(key_done),
    .lambda(lambda),
    .omega(omega),
    .degree(degree),
    .erasure_count(key_erasure_count),
    .fail_early(fail_early),
    .good(key_good)
  );

  // chien search and forney

  logic       cand_valid;
  logic       cand_first;
  logic       cand_last;
  logic [7:0] cand_position;
  logic       is_root;
  logic [9:0] omega_value;
  logic [9:0] lambda_odd_value;

  rs_chien_search u_chien_search (
    .clk(clk_sym),
    .rst_n(rst_half_n),
    .start(key_done),
    .lambda(lambda),
    .omega(omega),
    .cand_valid(cand_valid),
    .cand_first(cand_first),
    .cand_last(cand_last),
    .cand_position(cand_position),
    .is_root(is_root),
    .omega_value(omega_value),
    .lambda_odd_value(lambda_odd_value)
  );

  logic              list_done;
  logic [15:0][17:0] list;
  logic [4:0]        list_count;
  logic              list_failed;
  logic              list_good;

  rs_forney u_forney (
    .clk(clk_sym),
    .rst_n(rst_half_n),
    .phase(phase_q),
    .checks_allowed(reset_held),
    .start(key_done),
    .cand_valid(cand_valid),
    .cand_first(cand_first),
    .cand_last(cand_last),
    .cand_position(cand_position),
    .is_root(is_root),
    .omega_value(omega_value),
    .lambda_odd_value(lambda_odd_value),
    .degree(degree),
    .erasure_count(key_erasure_count),
    .fail_early(fail_early),
    .good_in(key_good),
    .done(list_done),
    .list(list),
    .list_count(list_count),
    .failed(list_failed),
    .good(list_good),
    .stat_valid(stat_valid),
    .stat_corrected(stat_corrected),
    .stat_erasures(stat_erasures),
    .stat_failed(stat_failed)
  );

  // The top captures the reports on clk_half, so they may change only where clk_half falls.
  logic        half_before_q;
  logic [11:0] report_before_q;

  always_ff @(negedge clk_sym) begin
    half_before_q <= clk_half;
    report_before_q <= {stat_valid, stat_corrected, stat_erasures, stat_failed};
    assert (!(checks_armed && rst_half_n && !scan_en) || {stat_valid, stat_corrected, stat_erasures, stat_failed} === report_before_q
            || (half_before_q && !clk_half))
      else $error("fec_port: codeword report changed at an edge where clk_half does not fall");
  end

  // read-out, correction and delineation

  logic       cb_valid;
  logic       cb_data;
  logic [9:0] cb_symbol;
  logic       cb_failed;

  codeword_buffer #(
    .PE_COUNT(PE_COUNT)
  ) u_codeword_buffer (
    .clk_sym(clk_sym),
    .clk_half(clk_half),
    .rst_n(rst_half_n),
    .phase(phase_q),
    .scan_en(scan_en),
    .checks_allowed(reset_held),
    .di_valid(di_valid),
    .di_symbol(di_symbol),
    .list_done(list_done),
    .list(list),
    .list_count(list_count),
    .list_failed(list_failed),
    .list_good(list_good),
    .cb_valid(cb_valid),
    .cb_data(cb_data),
    .cb_symbol(cb_symbol),
    .cb_failed(cb_failed)
  );

  packet_delineator u_packet_delineator (
    .clk(clk_sym),
    .rst_n(rst_half_n),
    .cb_valid(cb_valid),
    .cb_data(cb_data),
    .cb_symbol(cb_symbol),
    .cb_failed(cb_failed),
    .dn_data(dn_data),
    .dn_valid(dn_valid),
    .dn_first(dn_first),
    .dn_last(dn_last),
    .dn_error(dn_error)
  );

  // uplink

  uplink_encoder u_uplink_encoder (
    .clk_sym(clk_sym),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .rst_fifo_n(uplink_rst_n),
    .rst_qtr_n(rst_qtr_n),
    .phase(phase_q),
    .scan_en(scan_en),
    .checks_allowed(reset_held),
    .cfg_tx_enable(cfg_tx_enable),
    .up_data(up_data),
    .up_keep(up_keep),
    .up_last(up_last),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .phy_tx_symbol(phy_tx_symbol),
    .phy_tx_frame(phy_tx_frame)
  );

  assign phy_tx_clk = clk_qtr;

  assign scan_out = 4'b0000;

endmodule
