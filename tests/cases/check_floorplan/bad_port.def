VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fec_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1104480 1341900 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2259 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1326780 FS DO 2259 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_deinterleaver.u_sram_even.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) N ;
    - u_deinterleaver.u_sram_odd.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 400000 ) N ;
    - u_codeword_buffer.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 900000 ) FS ;
    - phase_q_0 sg13g2_sdfrbpq_1 + PLACED ( 800000 700000 ) N ;
    - phase_q_1 sg13g2_sdfrbpq_1 + PLACED ( 820000 700000 ) N ;
END COMPONENTS
PINS 4 ;
    - phy_rx_symbol[0] + NET phy_rx_symbol[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700000 1341540 ) N ;
    - dn_data[0] + NET dn_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 1341540 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 1341540 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 310000 1341540 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( phase_q_0 SCD ) ;
    - phase_q_0_q ( phase_q_0 Q ) ( phase_q_1 D ) ;
    - phase_q_1_q ( phase_q_1 Q ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
