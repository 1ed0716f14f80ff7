/\.SCD(scan_in\[2\])/,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
