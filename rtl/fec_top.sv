module fec_top (
  input  logic         clk_sym,
  input  logic         clk_scan,
  output logic         host_clk,

  input  logic         rst_sym_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic [9:0]   phy0_rx_symbol,
  input  logic         phy0_rx_erasure,
  input  logic         phy0_rx_frame,
  output logic         phy0_tx_clk,
  output logic [9:0]   phy0_tx_symbol,
  output logic         phy0_tx_frame,

  input  logic [9:0]   phy1_rx_symbol,
  input  logic         phy1_rx_erasure,
  input  logic         phy1_rx_frame,
  output logic         phy1_tx_clk,
  output logic [9:0]   phy1_tx_symbol,
  output logic         phy1_tx_frame,

  input  logic [9:0]   phy2_rx_symbol,
  input  logic         phy2_rx_erasure,
  input  logic         phy2_rx_frame,
  output logic         phy2_tx_clk,
  output logic [9:0]   phy2_tx_symbol,
  output logic         phy2_tx_frame,

  input  logic [9:0]   phy3_rx_symbol,
  input  logic         phy3_rx_erasure,
  input  logic         phy3_rx_frame,
  output logic         phy3_tx_clk,
  output logic [9:0]   phy3_tx_symbol,
  output logic         phy3_tx_frame,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [31:0]  s_axis_tdata,
  input  logic [3:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready
);

  logic              clk_sym_tree;
  logic              clk_half;
  logic              clk_qtr;
  logic [1:0]        div_phase;
  logic              rst_half_int_n;
  logic              rst_qtr_int_n;
  logic              rst_host_n;
  logic [3:0][1:0]   port_div_phase;
  logic [3:0]        port_rst_sym_n;
  logic [3:0]        port_rst_half_n;
  logic [3:0]        port_rst_qtr_n;
  logic              reset_seen;

  logic [3:0][7:0]   dn_data;
  logic [3:0]        dn_valid;
  logic [3:0]        dn_first;
  logic [3:0]        dn_last;
  logic [3:0]        dn_error;

  logic [3:0][31:0]  up_data;
  logic [3:0][3:0]   up_keep;
  logic [3:0]        up_last;
  logic [3:0]        up_valid;
  logic [3:0]        up_ready;

  logic [3:0]        stat_valid;
  logic [3:0][4:0]   stat_corrected;
  logic [3:0][4:0]   stat_erasures;
  logic [3:0]        stat_failed;
  logic [3:0]        stat_resync;

  logic [3:0]        cfg_rx_enable;
  logic [3:0]        cfg_tx_enable;
  logic [3:0]        cfg_erasure_enable;
  logic [3:0]        age_limit;

  logic [4:0]        source_valid;
  logic [4:0][127:0] source_data;
  logic [4:0][15:0]  source_keep;
  logic [4:0]        source_last;
  logic [4:0]        source_user;
  logic [4:0]        source_grant;
  logic [3:0][1:0]   packet_dropped;

  logic [3:0][9:0]   phy_rx_symbol;
  logic [3:0]        phy_rx_erasure;
  logic [3:0]        phy_rx_frame;
  logic [3:0]        phy_tx_clk;
  logic [3:0][9:0]   phy_tx_symbol;
  logic [3:0]        phy_tx_frame;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // clocks and resets
  clock_reset u_clock_reset (
    .clk_sym         (clk_sym),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .rst_sym_n       (rst_sym_n),
    .rst_half_n      (rst_half_n),
    .rst_qtr_n       (rst_qtr_n),
    .clk_sym_tree    (clk_sym_tree),
    .clk_half        (clk_half),
    .clk_qtr         (clk_qtr),
    .host_clk        (host_clk),
    .div_phase       (div_phase),
    .rst_half_int_n  (rst_half_int_n),
    .rst_qtr_int_n   (rst_qtr_int_n),
    .rst_host_n      (rst_host_n),
    .port_div_phase  (port_div_phase),
    .port_rst_sym_n  (port_rst_sym_n),
    .port_rst_half_n (port_rst_half_n),
    .port_rst_qtr_n  (port_rst_qtr_n),
    .reset_seen      (reset_seen)
  );

  // phy pins by port
  assign phy_rx_symbol[0] = phy0_rx_symbol;
  assign phy_rx_symbol[1] = phy1_rx_symbol;
  assign phy_rx_symbol[2] = phy2_rx_symbol;
  assign phy_rx_symbol[3] = phy3_rx_symbol;
  assign phy_rx_erasure = {phy3_rx_erasure, phy2_rx_erasure, phy1_rx_erasure, phy0_rx_erasure};
  assign phy_rx_frame = {phy3_rx_frame, phy2_rx_frame, phy1_rx_frame, phy0_rx_frame};

  assign phy0_tx_clk = phy_tx_clk[0];
  assign phy1_tx_clk = phy_tx_clk[1];
  assign phy2_tx_clk = phy_tx_clk[2];
  assign phy3_tx_clk = phy_tx_clk[3];
  assign phy0_tx_symbol = phy_tx_symbol[0];
  assign phy1_tx_symbol = phy_tx_symbol[1];
  assign phy2_tx_symbol = phy_tx_symbol[2];
  assign phy3_tx_symbol = phy_tx_symbol[3];
  assign phy0_tx_frame = phy_tx_frame[0];
  assign phy1_tx_frame = phy_tx_frame[1];
  assign phy2_tx_frame = phy_tx_frame[2];
  assign phy3_tx_frame = phy_tx_frame[3];

  // partitions
  fec_port u_port0 (
    .clk_sym            (clk_sym_tree),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .rst_sym_n          (port_rst_sym_n[0]),
    .rst_half_n         (port_rst_half_n[0]),
    .rst_qtr_n          (port_rst_qtr_n[0]),
    .div_phase          (port_div_phase[0]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (),
    .phy_rx_symbol      (phy_rx_symbol[0]),
    .phy_rx_erasure     (phy_rx_erasure[0]),
    .phy_rx_frame       (phy_rx_frame[0]),
    .phy_tx_clk         (phy_tx_clk[0]),
    .phy_tx_symbol      (phy_tx_symbol[0]),
    .phy_tx_frame       (phy_tx_frame[0]),
    .dn_data            (dn_data[0]),
    .dn_valid           (dn_valid[0]),
    .dn_first           (dn_first[0]),
    .dn_last            (dn_last[0]),
    .dn_error           (dn_error[0]),
    .up_data            (up_data[0]),
    .up_keep            (up_keep[0]),
    .up_last            (up_last[0]),
    .up_valid           (up_valid[0]),
    .up_ready           (up_ready[0]),
    .stat_valid         (stat_valid[0]),
    .stat_corrected     (stat_corrected[0]),
    .stat_erasures      (stat_erasures[0]),
    .stat_failed        (stat_failed[0]),
    .stat_resync        (stat_resync[0]),
    .cfg_rx_enable      (cfg_rx_enable[0]),
    .cfg_tx_enable      (cfg_tx_enable[0]),
    .cfg_erasure_enable (cfg_erasure_enable[0])
  );

  fec_port u_port1 (
    .clk_sym            (clk_sym_tree),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .rst_sym_n          (port_rst_sym_n[1]),
    .rst_half_n         (port_rst_half_n[1]),
    .rst_qtr_n          (port_rst_qtr_n[1]),
    .div_phase          (port_div_phase[1]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (),
    .phy_rx_symbol      (phy_rx_symbol[1]),
    .phy_rx_erasure     (phy_rx_erasure[1]),
    .phy_rx_frame       (phy_rx_frame[1]),
    .phy_tx_clk         (phy_tx_clk[1]),
    .phy_tx_symbol      (phy_tx_symbol[1]),
    .phy_tx_frame       (phy_tx_frame[1]),
    .dn_data            (dn_data[1]),
    .dn_valid           (dn_valid[1]),
    .dn_first           (dn_first[1]),
    .dn_last            (dn_last[1]),
    .dn_error           (dn_error[1]),
    .up_data            (up_data[1]),
    .up_keep            (up_keep[1]),
    .up_last            (up_last[1]),
    .up_valid           (up_valid[1]),
    .up_ready           (up_ready[1]),
    .stat_valid         (stat_valid[1]),
    .stat_corrected     (stat_corrected[1]),
    .stat_erasures      (stat_erasures[1]),
    .stat_failed        (stat_failed[1]),
    .stat_resync        (stat_resync[1]),
    .cfg_rx_enable      (cfg_rx_enable[1]),
    .cfg_tx_enable      (cfg_tx_enable[1]),
    .cfg_erasure_enable (cfg_erasure_enable[1])
  );

  fec_port u_port2 (
    .clk_sym            (clk_sym_tree),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .rst_sym_n          (port_rst_sym_n[2]),
    .rst_half_n         (port_rst_half_n[2]),
    .rst_qtr_n          (port_rst_qtr_n[2]),
    .div_phase          (port_div_phase[2]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (),
    .phy_rx_symbol      (phy_rx_symbol[2]),
    .phy_rx_erasure     (phy_rx_erasure[2]),
    .phy_rx_frame       (phy_rx_frame[2]),
    .phy_tx_clk         (phy_tx_clk[2]),
    .phy_tx_symbol      (phy_tx_symbol[2]),
    .phy_tx_frame       (phy_tx_frame[2]),
    .dn_data            (dn_data[2]),
    .dn_valid           (dn_valid[2]),
    .dn_first           (dn_first[2]),
    .dn_last            (dn_last[2]),
    .dn_error           (dn_error[2]),
    .up_data            (up_data[2]),
    .up_keep            (up_keep[2]),
    .up_last            (up_last[2]),
    .up_valid           (up_valid[2]),
    .up_ready           (up_ready[2]),
    .stat_valid         (stat_valid[2]),
    .stat_corrected     (stat_corrected[2]),
    .stat_erasures      (stat_erasures[2]),
    .stat_failed        (stat_failed[2]),
    .stat_resync        (stat_resync[2]),
    .cfg_rx_enable      (cfg_rx_enable[2]),
    .cfg_tx_enable      (cfg_tx_enable[2]),
    .cfg_erasure_enable (cfg_erasure_enable[2])
  );

  fec_port u_port3 (
    .clk_sym            (clk_sym_tree),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .rst_sym_n          (port_rst_sym_n[3]),
    .rst_half_n         (port_rst_half_n[3]),
    .rst_qtr_n          (port_rst_qtr_n[3]),
    .div_phase          (port_div_phase[3]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (),
    .phy_rx_symbol      (phy_rx_symbol[3]),
    .phy_rx_erasure     (phy_rx_erasure[3]),
    .phy_rx_frame       (phy_rx_frame[3]),
    .phy_tx_clk         (phy_tx_clk[3]),
    .phy_tx_symbol      (phy_tx_symbol[3]),
    .phy_tx_frame       (phy_tx_frame[3]),
    .dn_data            (dn_data[3]),
    .dn_valid           (dn_valid[3]),
    .dn_first           (dn_first[3]),
    .dn_last            (dn_last[3]),
    .dn_error           (dn_error[3]),
    .up_data            (up_data[3]),
    .up_keep            (up_keep[3]),
    .up_last            (up_last[3]),
    .up_valid           (up_valid[3]),
    .up_ready           (up_ready[3]),
    .stat_valid         (stat_valid[3]),
    .stat_corrected     (stat_corrected[3]),
    .stat_erasures      (stat_erasures[3]),
    .stat_failed        (stat_failed[3]),
    .stat_resync        (stat_resync[3]),
    .cfg_rx_enable      (cfg_rx_enable[3]),
    .cfg_tx_enable      (cfg_tx_enable[3]),
    .cfg_erasure_enable (cfg_erasure_enable[3])
  );

  // port buffers
  for (genvar port = 0; port < 4; port++) begin : g_buffer
    port_buffer u_buffer (
      .clk_sym    (clk_sym_tree),
      .clk_half   (clk_half),
      .rst_n      (rst_half_int_n),
      .reset_seen (reset_seen),
      .scan_en    (scan_en),
      .phase      (div_phase),
      .dn_data    (dn_data[port]),
      .dn_valid   (dn_valid[port]),
      .dn_first   (dn_first[port]),
      .dn_last    (dn_last[port]),
      .dn_error   (dn_error[port]),
      .age_limit  (age_limit),
      .beat_valid (source_valid[port]),
      .beat_data  (source_data[port]),
      .beat_keep  (source_keep[port]),
      .beat_last  (source_last[port]),
      .beat_user  (source_user[port]),
      .beat_grant (source_grant[port]),
      .dropped    (packet_dropped[port])
    );
  end

  // output stream
  output_arbiter u_arbiter (
    .clk_half      (clk_half),
    .rst_n         (rst_half_int_n),
    .reset_seen    (reset_seen),
    .rst_record_n  (rst_host_n),
    .scan_en       (scan_en),
    .source_valid  (source_valid),
    .source_data   (source_data),
    .source_keep   (source_keep),
    .source_last   (source_last),
    .source_user   (source_user),
    .source_grant  (source_grant),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // uplink, configuration and counters
  config_engine u_config (
    .clk_half           (clk_half),
    .rst_n              (rst_half_int_n),
    .reset_seen         (reset_seen),
    .rst_record_n       (rst_host_n),
    .uplink_reset_n     (rst_qtr_int_n),
    .scan_en            (scan_en),
    .phase              (div_phase),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tdest       (s_axis_tdest),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .up_data            (up_data),
    .up_keep            (up_keep),
    .up_last            (up_last),
    .up_valid           (up_valid),
    .up_ready           (up_ready),
    .stat_valid         (stat_valid),
    .stat_corrected     (stat_corrected),
    .stat_erasures      (stat_erasures),
    .stat_failed        (stat_failed),
    .stat_resync        (stat_resync),
    .packet_dropped     (packet_dropped),
    .response_valid     (source_valid[4]),
    .response_data      (source_data[4]),
    .response_keep      (source_keep[4]),
    .response_last      (source_last[4]),
    .response_user      (source_user[4]),
    .response_grant     (source_grant[4]),
    .cfg_rx_enable      (cfg_rx_enable),
    .cfg_tx_enable      (cfg_tx_enable),
    .cfg_erasure_enable (cfg_erasure_enable),
    .age_limit          (age_limit)
  );

endmodule
