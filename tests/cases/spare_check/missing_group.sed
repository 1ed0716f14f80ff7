/^ *- spare_7_[a-z0-9]* sg13g2_/d
/^ *- spare_7_\(low\|high\) .*;$/d
/^ *- spare_7_\(low\|high\) /,/;$/d
