run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
port_trial_1,fec_port,detailed placement,0.010,0.000,0.319,,,973625,"first netlist, 23404 cells; clk_half +1.790, clk_qtr +2.350; no setup repair after placement"
port_trial_2,fec_port,detailed placement,0.280,0.000,0.319,0,,972861,"setup repair after detailed placement; clk_half +1.340, clk_qtr +2.160; trial global route without overflow"
port_trial_3,fec_port,detailed placement,0.480,0.000,0.286,0,,974995,"north data pins clear of the top's buffer SRAMs; clk_half +2.010, clk_qtr +2.360"
top_trial_1,fec_top,detailed placement,-0.250,-0.630,,,,,"first top, 31518 cells; clk_sym -0.120 at scan_out[14], clk_half -0.250 at u_port2/rst_half_n"
top_trial_2,fec_top,detailed placement,-0.330,-0.960,,,,,"scan pins above their partitions; clk_sym -0.330 on the divider phase fan-out, clk_half -0.390"
top_trial_3,fec_top,detailed placement,0.480,0.000,0.873,27008,,8910821,"setup repair after detailed placement; clk_sym +0.930, clk_qtr +1.080; trial global route overflows"
top_trial_4,fec_top,detailed placement,0.790,0.000,,18304,,,"partition data pins clear of the buffer SRAMs; clk_sym +1.080, clk_half +0.800, clk_qtr +0.790"
top_trial_5,fec_top,detailed placement,-0.540,-5.050,,243,,,"partition row and the strip below it blocked; PHY port buffers pushed north, clk_sym -0.540 at u_port3/phy_rx_frame"
top_trial_6,fec_top,detailed placement,0.830,0.000,,8814,,,"only the partition row blocked; clk_sym +0.920, clk_qtr +1.170; logic in the south strip routed across the partitions"
top_trial_7,fec_top,detailed placement,0.800,0.000,0.817,390,,8908323,"south strip open only under the PHY pins; clk_sym +1.080, clk_half +0.880, clk_qtr +0.800"
top_trial_8,fec_top,detailed placement,1.010,0.000,1.037,468,,8910317,"next top netlist, 31122 cells, same floorplan; clk_sym +1.050, clk_half +1.010, clk_qtr +1.160"
port_cts_trial,fec_port,clock tree,-0.526,,,,,,"clock tree with the stock settings; clk_half skew 860 ps between the SRAMs and their registers; SDC not read again after the tree"
top_trial_9,fec_top,detailed placement,0.770,0.000,,,,,"top netlist of 31137 cells in the default build folder; clk_sym +0.800, clk_half +0.770, clk_qtr +1.010"
