source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(BOUNDARY_CORNER)
set mode $::env(BOUNDARY_MODE)
set budget_file $::env(BOUNDARY_BUDGETS)
set hold_margin $::env(BOUNDARY_HOLD_MARGIN)
set clock_pins {clk_sym clk_half clk_qtr}
set failures $::layout_failures
set report [open $::env(BOUNDARY_REPORT) w]
puts $report "boundary check, $mode mode, $corner corner, parasitics $::layout_parasitics"

# partition pins by name
set partitions [get_cells -filter "ref_name == fec_port"]
set directions [dict create]
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    regexp {[^/]+$} [get_full_name $pin] pin_name
    if { ![string match V* $pin_name] } {
      dict set directions $pin_name [get_property $pin direction]
    }
  }
}
if { ![dict size $directions] } {
  lappend failures "no partition pins found"
}

# A port pattern matches a pin or, for a bus, its name without the index. Brackets are literal in
# port names, so they are escaped ahead of the glob match.
proc matching_pins { pattern names } {
  set glob [string map {[ \\[ ] \\]} $pattern]
  return [lmap name $names {
    regexp {^([^\[]+)} $name -> base
    expr { [string match $glob $name] || [string match $glob $base] ? $name : [continue] }
  }]
}

# Budgets from the partition's constraints. Only the plain forms below are read, with the value in
# the library's units, so a variable, an option or a loop around either command fails the check
# instead of dropping a budget unseen.
set budget_form {^(set_load|set_driving_cell -lib_cell)\s+([0-9]*\.?[0-9]+|sg13g2_\w+) *(?:-pin \w+)?\s+\[(all_outputs|all_inputs|get_ports\s+\{([^{}]*)\}|get_ports\s+([^][{}$\s]+))\]$}
set budgets {set_load {} {set_driving_cell -lib_cell} {}}
set stream [open $budget_file]
set lines [split [read $stream] "\n"]
close $stream
set number 0
set statement ""
foreach line $lines {
  incr number
  if { $statement eq "" } {
    set first $number
  }
  append statement $line
  if { [string index $statement end] eq "\\" } {
    set statement "[string range $statement 0 end-1] "
    continue
  }
  set command [string trim $statement]
  set statement ""
  if { [string index $command 0] eq "#" || ![regexp {\m(set_load|set_driving_cell)\M} $command] } {
    continue
  }
  if { ![regexp $budget_form $command -> kind value objects braced bare] } {
    lappend failures "$budget_file line $first cannot be read: $command"
    continue
  }
  if { $objects eq "all_outputs" } {
    set pins [dict keys [dict filter $directions value output]]
  } elseif { $objects eq "all_inputs" } {
    set pins [dict keys [dict filter $directions value input]]
  } else {
    set pins {}
    foreach pattern [expr { $braced ne "" ? $braced : $bare }] {
      set matched [matching_pins $pattern [dict keys $directions]]
      if { ![llength $matched] } {
        lappend failures "$budget_file line $first: $pattern matches no partition pin"
      }
      lappend pins {*}$matched
    }
  }
  foreach pin_name $pins {
    dict set budgets $kind $pin_name $value
  }
}
set load_budget [dict get $budgets set_load]
set driver_budget [dict get $budgets {set_driving_cell -lib_cell}]
set largest_load [tcl::mathfunc::max 0.0 {*}[dict values $load_budget]]
set summary {}
foreach {label budget unit} [list load $load_budget " pF" driver $driver_budget ""] {
  set values [join [lsort -unique [dict values $budget]] ", "]
  lappend summary "$label on [dict size $budget] pins[expr { $values eq "" ? "" : " ($values$unit)" }]"
}
puts $report "budgets from $budget_file: [join $summary {, }]"
puts $report "an input passes when its driver is the budget cell or a stronger one of its kind and the top adds\
  at most the largest load budget to the pin's own capacitance in the timing view, an output when the top adds at\
  most its load budget"
# every data pin needs its budget, clock pins aside
set unbudgeted {}
dict for {pin_name direction} $directions {
  if { $pin_name in $clock_pins } {
    continue
  }
  if { $direction ne "input" && ![dict exists $load_budget $pin_name] } {
    puts $report "budget $pin_name: $direction without a load"
    lappend unbudgeted $pin_name
  }
  if { $direction ne "output" && ![dict exists $driver_budget $pin_name] } {
    puts $report "budget $pin_name: $direction without a driving cell"
    lappend unbudgeted $pin_name
  }
}
if { [llength $unbudgeted] } {
  lappend failures "[llength $unbudgeted] partition pins without a budget in $budget_file, first [lindex $unbudgeted 0]"
}

# data pins of the partitions
set outputs 0
set inputs 0
set receive 0
set misses 0
set weak_inputs 0
set loaded_inputs 0
set scene [sta::cmd_scene]
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    set name [get_full_name $pin]
    regexp {[^/]+$} $name pin_name
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $pin_name in $clock_pins || [string match V* $pin_name] } {
      continue
    }
    set direction [get_property $pin direction]

    # loads and edges at the slow corner
    # set_load stands for what the top adds to the pin, so the pin's own capacitance in the view is no
    # part of it
    if { $corner eq "slow" && $direction eq "output" && [dict exists $load_budget $pin_name] } {
      incr outputs
      set limit [dict get $load_budget $pin_name]
      set port [$pin liberty_port]
      if { $port eq "" || $port eq "NULL" } {
        lappend failures "no timing view pin for $name"
        continue
      }
      set load [expr { [sta::Net_capacitance $net $scene max] * 1e12 - [$port capacitance $scene max] * 1e12 }]
      set verdict [expr { $load <= $limit ? "ok" : "over" }]
      puts $report [format "output %-36s added load %.4f pF of %.4f %s" $name $load $limit $verdict]
      if { $verdict ne "ok" } {
        incr misses
      }
    } elseif { $corner eq "slow" && $direction eq "input" && [dict exists $driver_budget $pin_name] } {
      # The partition is timed with its driving cell into its own pin, and the pin's capacitance in the
      # timing view stands for the partition's side of the net. The top must drive the pin from that cell,
      # or a stronger one of its kind, and may add wire and other loads up to the largest load budget.
      incr inputs
      set budget_cell [dict get $driver_budget $pin_name]
      regexp {^(.*)_(\d+)$} $budget_cell -> budget_kind budget_drive
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set driver_cell [expr { [llength $drivers] == 1 ? [get_property [get_cells -of_objects $drivers] ref_name] : "none" }]
      set drive 0
      set kind ""
      regexp {^(.*)_(\d+)$} $driver_cell -> kind drive
      set port [$pin liberty_port]
      if { $port eq "" || $port eq "NULL" } {
        lappend failures "no timing view pin for $name"
        continue
      }
      set pin_load [expr { [$port capacitance $scene max] * 1e12 }]
      set added [expr { [sta::Net_capacitance $net $scene max] * 1e12 - $pin_load }]
      set slew [get_property $pin slew_max]
      if { $kind ne $budget_kind || $drive < $budget_drive } {
        set verdict weak
        incr weak_inputs
      } elseif { $added > $largest_load } {
        set verdict over
        incr loaded_inputs
      } else {
        set verdict ok
      }
      puts $report [format "input  %-36s driver %s of %s, added load %.4f pF of %.4f, edge %.4f ns %s" \
        $name $driver_cell $budget_cell $added $largest_load $slew $verdict]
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
  lappend failures "no budgeted partition data pins found"
}
if { $corner eq "fast" && $receive == 0 } {
  lappend failures "no PHY receive pins found"
}
if { $misses } {
  lappend failures "$misses pins outside the limits (budgets of $budget_file, hold $hold_margin ns)"
}
if { $corner eq "slow" } {
  puts $report "inputs: $weak_inputs with a weak driver, $loaded_inputs over the added load"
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
