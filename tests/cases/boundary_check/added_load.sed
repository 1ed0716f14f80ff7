/^ fec_port u_port0 (/i\
 sg13g2_buf_16 load_scan_en_0 (.A(scan_en), .X());\
 sg13g2_buf_16 load_scan_en_1 (.A(scan_en), .X());
