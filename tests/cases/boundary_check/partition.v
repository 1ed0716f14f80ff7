module boundary_case (clk, phy_rx_symbol_0_in, phy_rx_symbol_1_in, phy_rx_frame_in, div_phase_0_in, div_phase_1_in, rst_sym_n_in, up_data_0_in, up_data_1_in, up_keep_0_in, up_keep_1_in, up_last_in, up_valid_in, cfg_rx_enable_in, scan_mode_in, scan_en_in, scan_in_0_in, scan_in_1_in, dn_data_0_out, dn_data_1_out, dn_valid_out, up_ready_out, phy_tx_frame_out);
 input clk;
 input phy_rx_symbol_0_in;
 input phy_rx_symbol_1_in;
 input phy_rx_frame_in;
 input div_phase_0_in;
 input div_phase_1_in;
 input rst_sym_n_in;
 input up_data_0_in;
 input up_data_1_in;
 input up_keep_0_in;
 input up_keep_1_in;
 input up_last_in;
 input up_valid_in;
 input cfg_rx_enable_in;
 input scan_mode_in;
 input scan_en_in;
 input scan_in_0_in;
 input scan_in_1_in;
 output dn_data_0_out;
 output dn_data_1_out;
 output dn_valid_out;
 output up_ready_out;
 output phy_tx_frame_out;
 wire phy_rx_symbol_0;
 wire phy_rx_symbol_1;
 wire phy_rx_frame;
 wire div_phase_0;
 wire div_phase_1;
 wire rst_sym_n;
 wire up_data_0;
 wire up_data_1;
 wire up_keep_0;
 wire up_keep_1;
 wire up_last;
 wire up_valid;
 wire cfg_rx_enable;
 wire scan_mode;
 wire scan_en;
 wire scan_in_0;
 wire scan_in_1;
 wire dn_data_0;
 wire dn_data_1;
 wire dn_valid;
 wire up_ready;
 wire phy_tx_frame;
 sg13g2_buf_4 drive_phy_rx_symbol_0 (.A(phy_rx_symbol_0_in), .X(phy_rx_symbol_0));
 sg13g2_buf_4 drive_phy_rx_symbol_1 (.A(phy_rx_symbol_1_in), .X(phy_rx_symbol_1));
 sg13g2_buf_4 drive_phy_rx_frame (.A(phy_rx_frame_in), .X(phy_rx_frame));
 sg13g2_buf_4 drive_div_phase_0 (.A(div_phase_0_in), .X(div_phase_0));
 sg13g2_buf_4 drive_div_phase_1 (.A(div_phase_1_in), .X(div_phase_1));
 sg13g2_buf_4 drive_rst_sym_n (.A(rst_sym_n_in), .X(rst_sym_n));
 sg13g2_buf_4 drive_up_data_0 (.A(up_data_0_in), .X(up_data_0));
 sg13g2_buf_4 drive_up_data_1 (.A(up_data_1_in), .X(up_data_1));
 sg13g2_buf_4 drive_up_keep_0 (.A(up_keep_0_in), .X(up_keep_0));
 sg13g2_buf_4 drive_up_keep_1 (.A(up_keep_1_in), .X(up_keep_1));
 sg13g2_buf_4 drive_up_last (.A(up_last_in), .X(up_last));
 sg13g2_buf_4 drive_up_valid (.A(up_valid_in), .X(up_valid));
 sg13g2_buf_4 drive_cfg_rx_enable (.A(cfg_rx_enable_in), .X(cfg_rx_enable));
 sg13g2_buf_4 drive_scan_mode (.A(scan_mode_in), .X(scan_mode));
 sg13g2_buf_4 drive_scan_en (.A(scan_en_in), .X(scan_en));
 sg13g2_buf_4 drive_scan_in_0 (.A(scan_in_0_in), .X(scan_in_0));
 sg13g2_buf_4 drive_scan_in_1 (.A(scan_in_1_in), .X(scan_in_1));
 sg13g2_buf_1 load_dn_data_0 (.A(dn_data_0), .X(dn_data_0_out));
 sg13g2_buf_1 load_dn_data_1 (.A(dn_data_1), .X(dn_data_1_out));
 sg13g2_buf_1 load_dn_valid (.A(dn_valid), .X(dn_valid_out));
 sg13g2_buf_1 load_up_ready (.A(up_ready), .X(up_ready_out));
 sg13g2_buf_1 load_phy_tx_frame (.A(phy_tx_frame), .X(phy_tx_frame_out));
 fec_port u_port0 (
  .clk_sym(clk),
  .clk_half(clk),
  .clk_qtr(clk),
  .phy_rx_symbol({phy_rx_symbol_1, phy_rx_symbol_0}),
  .phy_rx_frame(phy_rx_frame),
  .div_phase({div_phase_1, div_phase_0}),
  .rst_sym_n(rst_sym_n),
  .up_data({up_data_1, up_data_0}),
  .up_keep({up_keep_1, up_keep_0}),
  .up_last(up_last),
  .up_valid(up_valid),
  .cfg_rx_enable(cfg_rx_enable),
  .scan_mode(scan_mode),
  .scan_en(scan_en),
  .scan_in({scan_in_1, scan_in_0}),
  .dn_data({dn_data_1, dn_data_0}),
  .dn_valid(dn_valid),
  .up_ready(up_ready),
  .phy_tx_frame(phy_tx_frame)
 );
endmodule
