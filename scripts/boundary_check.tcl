source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(BOUNDARY_CORNER)
set mode $::env(BOUNDARY_MODE)
set load_limit $::env(BOUNDARY_LOAD_LIMIT)
set slew_limit $::env(BOUNDARY_INPUT_SLEW)
set hold_margin $::env(BOUNDARY_HOLD_MARGIN)
set skipped {clk_sym clk_half clk_qtr}
set failures $::layout_failures
set report [open $::env(BOUNDARY_REPORT) w]
puts $report "boundary check, $mode mode, $corner corner, parasitics $::layout_parasitics"

# data pins of the partitions
set outputs 0
set inputs 0
set receive 0
set misses 0
set scene [sta::cmd_scene]
foreach partition [get_cells -filter "ref_name == fec_port"] {
  foreach pin [get_pins -of_objects $partition] {
    set name [get_full_name $pin]
    regexp {[^/]+$} $name pin_name
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $pin_name in $skipped || [string match V* $pin_name] } {
      continue
    }
    set direction [get_property $pin direction]

    # loads and edges at the slow corner
    if { $corner eq "slow" && $direction eq "output" } {
      incr outputs
      set load [expr { [sta::Net_capacitance $net $scene max] * 1e12 }]
      set verdict [expr { $load <= $load_limit ? "ok" : "over" }]
      puts $report [format "output %-36s load %.4f pF %s" $name $load $verdict]
      if { $verdict ne "ok" } {
        incr misses
      }
    } elseif { $corner eq "slow" && $direction eq "input" } {
      incr inputs
      set slew [get_property $pin slew_max]
      set verdict [expr { $slew <= $slew_limit ? "ok" : "slow" }]
      puts $report [format "input  %-36s edge %.4f ns %s" $name $slew $verdict]
      if { $verdict ne "ok" } {
        incr misses
      }
    }

    # hold at the PHY receive pins at the fast corner
    if { $corner eq "fast" && [string match phy_rx_* $pin_name] } {
      incr receive
      set paths [sta::find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if { ![llength $paths] } {
        lappend failures "no hold path to $name"
        continue
      }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      set verdict [expr { $slack >= $hold_margin ? "ok" : "short" }]
      puts $report [format "hold   %-36s slack %.4f ns %s" $name $slack $verdict]
      if { $verdict ne "ok" } {
        incr misses
      }
    }
  }
}

if { $corner eq "slow" && ($outputs == 0 || $inputs == 0) } {
  lappend failures "no partition data pins found"
}
if { $corner eq "fast" && $receive == 0 } {
  lappend failures "no PHY receive pins found"
}
if { $misses } {
  lappend failures "$misses pins outside the limits (load $load_limit pF, edge $slew_limit ns, hold $hold_margin ns)"
}
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
foreach failure $failures {
  puts $report "failure: $failure"
}
puts $report "boundary check: $verdict, $outputs outputs, $inputs inputs, $receive receive pins, $misses outside"
close $report
puts [exec cat $::env(BOUNDARY_REPORT)]
if { $verdict ne "PASS" } {
  exit 1
}
