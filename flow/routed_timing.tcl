foreach library $::env(TIMING_VIEWS) {
  read_liberty $library
}
read_db $::env(TIMING_DB)

# The port budgets are worked out from the clock arrivals, so the wires come before the constraints.
source [file join [file dirname [info script]] set_rc.tcl]
if { [info exists ::env(TIMING_SPEF)] } {
  read_spef $::env(TIMING_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(TIMING_DIR)/$::env(TIMING_MODE)_$::env(TIMING_CORNER).spef
  read_spef $::env(TIMING_DIR)/$::env(TIMING_MODE)_$::env(TIMING_CORNER).spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set name $::env(TIMING_MODE)_$::env(TIMING_CORNER)
set folder $::env(TIMING_DIR)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [open $folder/$name.csv w]
puts $summary "mode,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns"
puts $summary [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $::env(TIMING_MODE) $::env(TIMING_CORNER) \
  $setup $setup_total $hold $hold_total]
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $folder/${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $folder/${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${name}_electrical.txt
puts [exec cat $folder/$name.csv]
