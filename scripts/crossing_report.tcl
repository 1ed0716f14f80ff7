# Every multicycle path is recorded as the constraints set it, with its file and line, so that the paths
# it matches can be asked for again below. The timer keeps the line of the file it reads in include_line.
set ::multicycles {}
proc record_multicycle {command operation} {
  set site [file tail [info script]]
  if { [info exists ::sta::include_line] } {
    append site :$::sta::include_line
  }
  set entry [list $site [lrange $command 1 end]]
  if { $entry ni $::multicycles } {
    lappend ::multicycles $entry
  }
}
foreach command [lsort -unique [list ::set_multicycle_path [namespace origin ::set_multicycle_path]]] {
  trace add execution $command enter record_multicycle
}

source [file join [file dirname [info script]] read_layout.tcl]

set clocks [expr { [info exists ::env(CROSSING_CLOCKS)] ? $::env(CROSSING_CLOCKS) : {clk_sym clk_half clk_qtr} }]
set captures [expr { [info exists ::env(CROSSING_CAPTURES)] ? $::env(CROSSING_CAPTURES) : {} }]
set failures $::layout_failures

proc endpoint_name { pin } {
  if { [$pin is_top_level_port] } {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

proc guarded { name } {
  foreach pattern $::captures {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# {slack startpoint guarded} of the worst path to each endpoint, by endpoint pin
proc worst_paths { delay args } {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    set start [get_full_name [[[$end path] start_path] pin]]
    dict set found [get_full_name [$end pin]] [list [sta::time_sta_ui [$end slack]] $start [guarded [endpoint_name [$end pin]]]]
  }
  return $found
}

foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] != 1 } {
    lappend failures "no clock $clock in the constraints"
  }
}

# multicycle paths: each must match a path, and only paths to phase-guarded capture registers
set covered [dict create max {} min {}]
set multicycle_lines {}
foreach entry $::multicycles {
  lassign $entry site arguments
  set selection {}
  set delays {max min}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    switch -- $word {
      -setup { set delays max }
      -hold { set delays min }
      -from - -to - -through {
        incr index
        lappend selection $word [lindex $arguments $index]
      }
    }
  }

  # A multicycle path must name its capture registers, so that a crossing added later is not covered.
  set targets [expr { [dict exists $selection -to] ? [dict get $selection -to] : {} }]
  if { ![llength $targets] } {
    lappend failures "multicycle at $site names no capture registers"
  }
  foreach target $targets {
    set kind [lindex [regexp -inline {_p_(\w+)$} $target] 1]
    if { $kind == "Pin" && ![$target is_top_level_port] } {
      set name [get_full_name [$target instance]]
    } elseif { $kind == "Instance" } {
      set name [get_full_name $target]
    } else {
      lappend failures "multicycle at $site captures at the [string tolower $kind] [get_name $target], not at phase-guarded registers"
      continue
    }
    if { ![guarded $name] } {
      lappend failures "multicycle at $site names $name, which no phase assertion guards"
    }
  }

  foreach delay $delays {
    set check [expr { $delay == "max" ? "setup" : "hold" }]
    set paths [worst_paths $delay {*}$selection]
    set unguarded 0
    dict for {pin result} $paths {
      dict set covered $delay $pin 1
      if { ![lindex $result 2] } {
        lappend failures "multicycle at $site covers the $check path to $pin, which no phase assertion guards"
        incr unguarded
      }
    }
    if { ![dict size $paths] } {
      lappend failures "multicycle at $site matches no $check path"
    }
    lappend multicycle_lines [format "%-28s %-6s %9d %10d" $site $check [dict size $paths] $unguarded]
  }
}

# every path between two of the clocks, split by whether a multicycle path covers its endpoint
set pair_lines {}
set listing {}
set total 0
foreach launch $clocks {
  foreach capture $clocks {
    if { $launch == $capture || [llength [get_clocks -quiet $launch]] != 1 || [llength [get_clocks -quiet $capture]] != 1 } {
      continue
    }
    foreach delay {max min} {
      set check [expr { $delay == "max" ? "setup" : "hold" }]
      set paths [worst_paths $delay -from [get_clocks $launch] -to [get_clocks $capture]]
      set counts {single 0 multicycle 0}
      set worst {single {} multicycle {}}
      dict for {pin result} $paths {
        lassign $result slack start
        set kind [expr { [dict exists $covered $delay $pin] ? "multicycle" : "single" }]
        dict incr counts $kind
        if { [dict get $worst $kind] == "" || $slack < [dict get $worst $kind] } {
          dict set worst $kind $slack
        }
        if { $slack < 0 } {
          lappend failures [format "%s %s -> %s misses by %.3f ns at %s (%s)" $check $launch $capture $slack $pin $kind]
        }
        if { $kind == "single" } {
          lappend listing [format "%-6s %-9s %-9s %9.3f  %s -> %s" $check $launch $capture $slack $start $pin]
        }
      }
      incr total [dict size $paths]
      foreach kind {single multicycle} {
        set value [dict get $worst $kind]
        lappend pair_lines [format "%-6s %-9s %-9s %-10s %9d %10s" $check $launch $capture $kind \
          [dict get $counts $kind] [expr { $value == "" ? "-" : [format %.3f $value] }]]
      }
    }
  }
}
if { !$total } {
  lappend failures "no path between any two of $clocks"
}

set report [open $::env(CROSSING_REPORT) w]
set clocking [expr { $::clock_tree_built ? "propagated" : "ideal" }]
puts $report "crossings of $::env(LAYOUT_TOP), mode $::env(TIMING_MODE), $::env(TIMING_CORNER) corner,\
  parasitics $::layout_parasitics, clocks $clocking"
puts $report "phase-guarded captures: [expr { [llength $captures] ? $captures : "none" }]"
puts $report ""
puts $report [format "%-28s %-6s %9s %10s" multicycle check endpoints unguarded]
if { ![llength $multicycle_lines] } {
  puts $report "none"
}
foreach line $multicycle_lines {
  puts $report $line
}
puts $report ""
puts $report [format "%-6s %-9s %-9s %-10s %9s %10s" check launch capture timing endpoints wns_ns]
foreach line $pair_lines {
  puts $report $line
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "crossing report: [expr { [llength $failures] ? "FAIL" : "pass" }]"
puts $report ""
puts $report "single-cycle paths, the worst to each endpoint"
foreach line $listing {
  puts $report $line
}
close $report

puts [exec sed -n {1,/^crossing report:/p} $::env(CROSSING_REPORT)]
if { [llength $failures] } {
  exit 1
}
