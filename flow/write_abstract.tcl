foreach library $::env(ABSTRACT_VIEWS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_DB)

# After the tree the port budgets refer to the mean register arrival, so the views carry the tree.
set ::clock_tree_built [expr { [info exists ::env(ABSTRACT_SPEF)] }]
read_sdc $::env(ABSTRACT_SDC)
source [file join [file dirname [info script]] set_rc.tcl]
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# one corner a session, so that no view takes another corner's clock-to-output
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
