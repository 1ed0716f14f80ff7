/^ *- spare_[0-9]*_[a-z0-9]* sg13g2_/d
/^ *- spare_[0-9]*_\(low\|high\) .*;$/d
/^ *- spare_[0-9]*_\(low\|high\) /,/;$/d
