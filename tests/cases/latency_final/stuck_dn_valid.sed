/\\u_packet_delineator\.dn_valid\$_DFF/,/;/s/\.D([^)]*)/.D(1'b0)/
