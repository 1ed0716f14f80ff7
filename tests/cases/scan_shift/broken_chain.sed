s/\.SCD(scan_in\[2\])/.SCD(1'b0)/
