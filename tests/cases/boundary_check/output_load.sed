/^ fec_port u_port0 (/i\
 sg13g2_buf_16 load_dn_valid_0 (.A(dn_valid), .X());\
 sg13g2_buf_16 load_dn_valid_1 (.A(dn_valid), .X());
