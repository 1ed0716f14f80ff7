# The detailed placement step loads the platform's cut resistances again.
source [file join [file dirname [info script]] set_rc.tcl]

# setup only: hold waits for the clock tree, since ideal clocks would buy buffers for no skew
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
