foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
# The netlist with the physical cells joins every supply pin, which the timing views do not declare.
suppress_msg 201
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if { abs($setup) > 1e6 || abs($hold) > 1e6 } {
  error "no path is timed"
}
set report $::env(HANDOFF_REPORT)
report_checks -path_delay max -group_path_count 5 -digits 3 > $report.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report.hold.txt
check_setup -verbose > $report.check.txt
puts [format "handoff timing: %s %s %s setup %.3f hold %.3f" \
  $::env(DESIGN_NAME) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $setup $hold]
