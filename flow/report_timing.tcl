foreach library $::env(TIMING_VIEWS) {
  read_liberty $library
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source [file join [file dirname [info script]] set_rc.tcl]
estimate_parasitics -placement

set folder $::env(TIMING_DIR)
set summary [open $folder/summary.csv w]
puts $summary "clock,period_ns,wns_ns,tns_ns,failing_endpoints,limit_ns"

# endpoint slack by capturing clock, with the 5% target beside it
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set file $folder/endpoints_$name.txt
  report_checks -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $file
  set stream [open $file]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split [read $stream] "\n"] {
    if { [regexp {\s(-?[\d.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> slack] } {
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
        incr failing
      }
    }
  }
  close $stream
  if { $worst == "" } {
    continue
  }
  puts $summary [format "%s,%.3f,%.3f,%.3f,%d,%.3f" $name $period $worst $total $failing [expr { -0.05 * $period }]]
  report_checks -path_delay max -path_group $name -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $folder/paths_$name.txt
}
close $summary

report_checks -path_delay min -group_path_count 20 -digits 3 > $folder/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
report_design_area
puts [exec cat $folder/summary.csv]
