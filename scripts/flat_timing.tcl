source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set path_count [expr { [info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 10 }]
set failures $::layout_failures

# Setup is judged at the slow corner only, hold at both.
set checks [expr { $corner == "slow" ? {max min} : {min} }]

set report [open $::env(TIMING_REPORT) w]
set clocking [expr { $::clock_tree_built ? "propagated" : "ideal" }]
puts $report "flat timing of $::env(LAYOUT_TOP), mode $mode, $corner corner, parasitics $::layout_parasitics, clocks $clocking"
puts $report ""
puts $report [format "%-6s %10s %10s %9s  %s" check wns_ns tns_ns failing result]
foreach delay {max min} {
  set name [expr { $delay == "max" ? "setup" : "hold" }]
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  if { ![string is double -strict $worst] } {
    lappend failures "no $name paths"
    puts $report [format "%-6s %10s %10s %9s  %s" $name - - - FAIL]
    continue
  }
  set result [expr { $delay in $checks ? "pass" : "not judged" }]
  if { $delay in $checks && $worst < 0 } {
    lappend failures [format "%s misses by %.3f ns at %d endpoints" $name $worst $failing]
    set result FAIL
  }
  puts $report [format "%-6s %10.3f %10.3f %9d  %s" $name $worst $total $failing $result]
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "flat timing: [expr { [llength $failures] ? "FAIL" : "pass" }]"
close $report

# worst paths of each check after the summary
foreach delay {max min} {
  set stream [open $::env(TIMING_REPORT) a]
  puts $stream "\n[expr { $delay == "max" ? "setup" : "hold" }] paths"
  close $stream
  report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -digits 3 \
    -fields {slew cap fanout} -format full_clock_expanded >> $::env(TIMING_REPORT)
}

puts [exec sed -n {1,/^flat timing:/p} $::env(TIMING_REPORT)]
if { [llength $failures] } {
  exit 1
}
