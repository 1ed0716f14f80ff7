source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(CLOCK_CORNER)
set clocks {clk_sym clk_half clk_qtr}
set divided {clk_half clk_qtr}
set insertion_limit [expr { [info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 5.1 }]
set skew_limit 0.6
set crossing_limit 0.5
set host_clk_limit 0.3
set failures $::layout_failures

# Arrivals are read without the on-chip variation derate, which only the slack checks take.
set_propagated_clock [all_clocks]
unset_timing_derate
sta::find_timing_cmd 1

foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    lappend failures "clock $clock is not defined"
  }
}

# A pin's arrival counts from the edge of the clock's waveform that reached it, which for a divided
# clock can lie half or a whole period after time zero. The latency is the arrival less that edge.
proc clock_latency { pin names } {
  set latency {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while { [$iterator has_next] } {
      set path [$iterator next]
      if { ![regexp {(\S+) ([\^v]) \(clock prop\)} [$path tag] -> name edge] || $name ni $names } {
        continue
      }
      set waveform [[get_clocks $name] waveform]
      set edge_time [lindex $waveform [expr { $edge == "^" ? 0 : 1 }]]
      set time [sta::time_sta_ui [expr { [$path arrival] - $edge_time }]]
      if { ![dict exists $latency $name] || $time > [dict get $latency $name] } {
        dict set latency $name $time
      }
    }
    $iterator finish
  }
  return $latency
}

# Sinks are flop and SRAM clock pins. A partition read as its abstract has register-like clock pins,
# which are listed with the partition pins below and are no sinks, and the spare flops' clock pins are
# tied low, so a clock pin held at a constant is no sink either.
set sinks [lmap pin [all_registers -edge_triggered -clock_pins] {
  expr { [get_property [$pin instance] ref_name] == "fec_port" || [sta::pin_sim_logic_value $pin] in {0 1}
         ? [continue] : $pin }
}]
foreach inst [get_cells -hierarchical -quiet -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if { [string match *_CLK [get_name $pin]] && ![string match *BIST_CLK [get_name $pin]] } {
      lappend sinks $pin
    }
  }
}

# The divider and its reset input register are clocked at the root, ahead of the tree.
set root_patterns [expr { [info exists ::env(CLOCK_ROOT_REGISTERS)] ? $::env(CLOCK_ROOT_REGISTERS) : {} }]
set root_matches [dict create]
set arrival {}
set clock_of {}
set sink_of {}
set root_sinks {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set latency [clock_latency $pin $clocks]
  if { [dict size $latency] != 1 } {
    lappend unclocked "$name ([expr { [dict size $latency] ? [join [dict keys $latency] {, }] : {no clock} }])"
    continue
  }
  set instance_name [get_full_name [$pin instance]]
  dict set arrival $name [lindex $latency 1]
  dict set clock_of $name [lindex $latency 0]
  dict lappend sink_of $instance_name $name
  foreach pattern $root_patterns {
    if { [string match $pattern $instance_name] } {
      lappend root_sinks $name
      dict incr root_matches $pattern
    }
  }
}
foreach pattern $root_patterns {
  if { ![dict exists $root_matches $pattern] } {
    lappend failures "root register pattern $pattern matches no sink"
  }
}
if { [llength $unclocked] } {
  lappend failures "[llength $unclocked] sinks without exactly one of $clocks, first [lindex $unclocked 0]"
}

set listing [open [file rootname $::env(CLOCK_REPORT)]_sinks.csv w]
puts $listing "pin,clock,latency_ns,root"
dict for {pin time} $arrival {
  puts $listing [format "%s,%s,%.4f,%d" $pin [dict get $clock_of $pin] $time [expr { $pin in $root_sinks }]]
}
close $listing

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock tree of $::env(LAYOUT_TOP) at the $corner corner, parasitics $::layout_parasitics"
puts $report "[dict size $arrival] sinks, [llength $root_sinks] of them root registers ($root_patterns)"
puts $report ""
puts $report [format "%-10s %7s %10s %10s %7s %7s %7s  %s" clock sinks earliest latest limit skew limit result]

# insertion over every sink, skew over the tree's sinks
foreach clock $clocks {
  set all [lmap {pin time} $arrival { expr { [dict get $clock_of $pin] == $clock ? $time : [continue] } }]
  set tree [lmap {pin time} $arrival { expr { [dict get $clock_of $pin] == $clock && $pin ni $root_sinks ? $time : [continue] } }]
  if { [llength $tree] == 0 } {
    lappend failures "clock $clock reaches no register or SRAM"
    puts $report [format "%-10s %7d %10s %10s %7s %7s %7s  %s" $clock 0 - - - - - FAIL]
    continue
  }
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$tree]
  set skew [expr { [tcl::mathfunc::max {*}$tree] - $earliest }]
  set result pass
  if { $latest > $insertion_limit } {
    lappend failures [format "%s insertion delay %.3f ns over %.2f ns" $clock $latest $insertion_limit]
    set result FAIL
  }
  if { $skew > $skew_limit } {
    lappend failures [format "%s skew %.3f ns over %.2f ns" $clock $skew $skew_limit]
    set result FAIL
  }
  puts $report [format "%-10s %7d %10.3f %10.3f %7.2f %7.3f %7.2f  %s" \
    $clock [llength $tree] $earliest $latest $insertion_limit $skew $skew_limit $result]
}

# Partition clock pins are no sinks, and their arrival is what the top balances.
set partition_pins {}
foreach inst [get_cells -quiet -filter "ref_name==fec_port"] {
  foreach clock $clocks {
    set pin [get_pins -quiet [get_full_name $inst]/$clock]
    if { [llength $pin] == 0 } {
      continue
    }
    set latency [clock_latency $pin $clocks]
    if { [dict size $latency] == 1 } {
      lappend partition_pins [list [get_full_name $pin] [lindex $latency 1]]
    }
  }
}
if { [llength $partition_pins] } {
  puts $report ""
  puts $report [format "%-30s %10s" "partition pin" latency]
  foreach entry $partition_pins {
    puts $report [format "%-30s %10.3f" {*}$entry]
  }
}

# Crossing pairs are the launch and capture sinks of every timed path between clk_sym and a divided
# clock. Paths that end at a clock gate or a latch have no capture sink, and paths into a scan input
# are the chain's and not a crossing, so both are only counted.
puts $report ""
puts $report [format "%-22s %7s %10s %7s  %-8s %s" crossing pairs difference limit result "worst pair"]
set worst [dict create]
foreach clock $divided {
  dict set worst $clock [list -1.0 "" 0]
}
foreach {launch capture} {clk_sym clk_half clk_half clk_sym clk_sym clk_qtr clk_qtr clk_sym} {
  if { [llength [get_clocks -quiet $launch]] == 0 || [llength [get_clocks -quiet $capture]] == 0 } {
    continue
  }
  set divided_clock [expr { $launch == "clk_sym" ? $capture : $launch }]
  set pairs 0
  set other_ends 0
  set scan_ends 0
  set direction_worst -1.0
  set direction_pair ""
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if { [get_name [$end pin]] in {SCD SCE} } {
      incr scan_ends
      continue
    }
    set clock_path [$end target_clk_path]
    set capture_pin [expr { $clock_path == "NULL" ? "" : [get_full_name [$clock_path pin]] }]
    if { ![dict exists $clock_of $capture_pin] || [dict get $clock_of $capture_pin] != $capture } {
      incr other_ends
      continue
    }
    foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if { ![dict exists $clock_of $start_name] || [dict get $clock_of $start_name] != $launch } {
        continue
      }
      incr pairs
      set difference [expr { abs([dict get $arrival $start_name] - [dict get $arrival $capture_pin]) }]
      if { $difference > $direction_worst } {
        set direction_worst $difference
        set direction_pair "$start_name -> $capture_pin"
      }
    }
  }
  lassign [dict get $worst $divided_clock] clock_worst clock_pair clock_pairs
  if { $direction_worst > $clock_worst } {
    set clock_worst $direction_worst
    set clock_pair $direction_pair
  }
  dict set worst $divided_clock [list $clock_worst $clock_pair [expr { $clock_pairs + $pairs }]]
  set result [expr { $pairs == 0 ? "none" : $direction_worst > $crossing_limit ? "FAIL" : "pass" }]
  set shown -
  if { $pairs } {
    set shown [format %.3f $direction_worst]
  }
  puts $report [format "%-22s %7d %10s %7.2f  %-8s %s" "$launch -> $capture" $pairs $shown $crossing_limit $result $direction_pair]
  if { $other_ends } {
    puts $report [format "%-22s %7d endpoints at clock gates or latches, not counted" "" $other_ends]
  }
  if { $scan_ends } {
    puts $report [format "%-22s %7d endpoints at scan inputs, not counted" "" $scan_ends]
  }
}
dict for {clock entry} $worst {
  lassign $entry difference pair count
  if { $count == 0 } {
    lappend failures "no crossing register pairs between clk_sym and $clock"
  } elseif { $difference > $crossing_limit } {
    lappend failures [format "clk_sym against %s differs by %.3f ns at %s" $clock $difference $pair]
  }
}

# host_clk leaves early by the bridge's own tree. Its pin latency is held to the specification's
# value, and with the bridge tree added to the mean clk_half arrival at the host-stream registers.
if { [info exists ::env(HOST_CLK_LATENCY)] } {
  set stated $::env(HOST_CLK_LATENCY)
  set bridge_tree $::env(HOST_BRIDGE_TREE)
  puts $report ""
  set port [sta::find_pin host_clk]
  set latency [expr { $port != "NULL" ? [clock_latency $port {host_clk clk_half}] : {} }]
  set host_registers {}
  foreach stream [get_ports -quiet {m_axis_* s_axis_*}] {
    if { [get_property $stream direction] == "output" } {
      set ends [get_fanin -to $stream -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $stream -endpoints_only -flat]
    }
    foreach end $ends {
      if { [catch { $end instance } instance] || $instance == "NULL" } {
        continue
      }
      set instance_name [get_full_name $instance]
      if { [dict exists $sink_of $instance_name] } {
        foreach pin [dict get $sink_of $instance_name] {
          if { [dict get $clock_of $pin] == "clk_half" } {
            dict set host_registers $pin [dict get $arrival $pin]
          }
        }
      }
    }
  }
  if { [dict size $latency] == 0 } {
    lappend failures "no host_clk latency at the host_clk port"
    puts $report "host_clk pin latency: not found  FAIL"
  } elseif { [dict size $host_registers] == 0 } {
    lappend failures "no clk_half register on the host streams"
    puts $report "host-stream registers: none found  FAIL"
  } else {
    set pin_latency [expr { [dict exists $latency host_clk] ? [dict get $latency host_clk] : [dict get $latency clk_half] }]
    set times [dict values $host_registers]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set from_stated [expr { $pin_latency - $stated }]
    set from_mean [expr { $pin_latency + $bridge_tree - $mean }]
    puts $report [format "%-44s %8s %10s %7s  %s" "host_clk" "ns" difference limit result]
    set result [expr { abs($from_stated) > $host_clk_limit ? "FAIL" : "pass" }]
    puts $report [format "%-44s %8.3f %+10.3f %7.2f  %s" "pin latency against the stated $stated ns" \
      $pin_latency $from_stated $host_clk_limit $result]
    if { $result == "FAIL" } {
      lappend failures [format "host_clk pin latency %.3f ns, %+.3f ns from the stated %.2f ns" $pin_latency $from_stated $stated]
    }
    set result [expr { abs($from_mean) > $host_clk_limit ? "FAIL" : "pass" }]
    puts $report [format "%-44s %8.3f %+10.3f %7.2f  %s" \
      "plus $bridge_tree ns against [llength $times] host-stream registers" $mean $from_mean $host_clk_limit $result]
    if { $result == "FAIL" } {
      lappend failures [format "host_clk pin latency plus %.2f ns is %+.3f ns from the host-stream registers' mean %.3f ns" \
        $bridge_tree $from_mean $mean]
    }
  }
}

puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "clock report: [expr { [llength $failures] ? "FAIL" : "pass" }]"
close $report
puts [exec cat $::env(CLOCK_REPORT)]
if { [llength $failures] } {
  exit 1
}
