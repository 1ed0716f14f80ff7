source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(CLOCK_CORNER)
set clocks {clk_sym clk_half clk_qtr}
set insertion_limit [expr { [info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 5.1 }]
set skew_limit 0.6
set crossing_limit 0.5
set failures $::layout_failures

# Arrivals are read without the on-chip variation derate, which only the slack checks take.
set_propagated_clock [all_clocks]
unset_timing_derate

foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    lappend failures "clock $clock is not defined"
  }
}

# sinks: every edge-triggered register and every SRAM clock pin, by clock
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [get_cells -hierarchical -quiet -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if { [string match *_CLK [get_name $pin]] && ![string match *BIST_CLK [get_name $pin]] } {
      lappend sinks $pin
    }
  }
}

# The divider and its copy of the reset state sit at the root by design and are no sinks of a tree.
set root_patterns [expr { [info exists ::env(CLOCK_ROOT_REGISTERS)] ? $::env(CLOCK_ROOT_REGISTERS) : {} }]
set root_count 0
set arrival {}
set clock_of {}
foreach pin $sinks {
  set instance_name [get_full_name [$pin instance]]
  set root 0
  foreach pattern $root_patterns {
    if { [string match $pattern $instance_name] } {
      set root 1
    }
  }
  if { $root } {
    incr root_count
    continue
  }
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  set names [lmap name $names { expr { $name in $clocks ? $name : [continue] } }]
  set time [get_property $pin arrival_max_rise]
  if { [llength $names] != 1 || ![string is double -strict $time] || $time < -1e30 } {
    continue
  }
  set name [get_full_name $pin]
  dict set arrival $name $time
  dict set clock_of $name [lindex $names 0]
}

# every sink's arrival beside the table
set listing [open [file rootname $::env(CLOCK_REPORT)]_sinks.csv w]
puts $listing "pin,clock,arrival_ns"
dict for {pin time} $arrival {
  puts $listing [format "%s,%s,%.4f" $pin [dict get $clock_of $pin] $time]
}
close $listing

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock tree of $::env(LAYOUT_TOP) at the $corner corner, parasitics $::layout_parasitics"
if { $root_count } {
  puts $report "$root_count root registers left out ($root_patterns)"
}
puts $report ""
puts $report [format "%-10s %7s %10s %10s %7s %7s %7s  %s" clock sinks earliest latest limit skew limit result]

# insertion delay and skew within each clock
foreach clock $clocks {
  set times [lmap {pin time} $arrival { expr { [dict get $clock_of $pin] == $clock ? $time : [continue] } }]
  if { [llength $times] == 0 } {
    lappend failures "clock $clock reaches no register or SRAM"
    puts $report [format "%-10s %7d %10s %10s %7s %7s %7s  %s" $clock 0 - - - - - FAIL]
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr { $latest - $earliest }]
  set result pass
  if { $corner == "slow" && $latest > $insertion_limit } {
    lappend failures [format "%s insertion delay %.3f ns over %.2f ns" $clock $latest $insertion_limit]
    set result FAIL
  }
  if { $skew > $skew_limit } {
    lappend failures [format "%s skew %.3f ns over %.2f ns" $clock $skew $skew_limit]
    set result FAIL
  }
  set shown_limit -
  if { $corner == "slow" } {
    set shown_limit [format %.2f $insertion_limit]
  }
  puts $report [format "%-10s %7d %10.3f %10.3f %7s %7.3f %7.2f  %s" \
    $clock [llength $times] $earliest $latest $shown_limit $skew $skew_limit $result]
}

# Partition clock pins are no sinks, and their arrival is what the top balances.
set partition_pins {}
foreach inst [get_cells -quiet -filter "ref_name==fec_port"] {
  foreach clock $clocks {
    set pin [get_pins -quiet [get_full_name $inst]/$clock]
    if { [llength $pin] == 0 } {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if { [string is double -strict $time] && $time > -1e30 } {
      lappend partition_pins [list [get_full_name $pin] $time]
    }
  }
}
if { [llength $partition_pins] } {
  puts $report ""
  puts $report [format "%-30s %10s" "partition pin" arrival]
  foreach entry $partition_pins {
    puts $report [format "%-30s %10.3f" {*}$entry]
  }
}

# crossing register pairs, from each capture register's fan-in
puts $report ""
puts $report [format "%-22s %7s %10s %7s  %-8s %s" crossing pairs difference limit result "worst pair"]
set all_pairs 0
foreach launch $clocks {
  foreach capture $clocks {
    if { $launch == $capture || [llength [get_clocks -quiet $launch]] == 0 || [llength [get_clocks -quiet $capture]] == 0 } {
      continue
    }
    set pairs 0
    set worst -1.0
    set worst_pair ""
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set end_pin [$end pin]
      set end_name [get_full_name $end_pin]
      set side [expr { [regexp {^([AB])_} [get_name $end_pin] -> letter] ? "${letter}_" : "" }]
      set capture_pin "[file dirname $end_name]/${side}CLK"
      if { [get_name $end_pin] == "SCD" || ![dict exists $clock_of $capture_pin] } {
        continue
      }
      foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if { ![dict exists $clock_of $start_name] || [dict get $clock_of $start_name] != $launch } {
          continue
        }
        incr pairs
        set difference [expr { abs([dict get $arrival $start_name] - [dict get $arrival $capture_pin]) }]
        if { $difference > $worst } {
          set worst $difference
          set worst_pair "$start_name -> $capture_pin"
        }
      }
    }
    incr all_pairs $pairs
    if { $pairs == 0 } {
      puts $report [format "%-22s %7d %10s %7.2f  %-8s" "$launch -> $capture" 0 - $crossing_limit none]
      continue
    }
    # The limit holds clk_sym against each divided clock, and a crossing between the divided clocks is shown only.
    set result pass
    if { "clk_sym" ni [list $launch $capture] } {
      set result shown
    } elseif { $worst > $crossing_limit } {
      lappend failures [format "%s -> %s arrivals differ by %.3f ns at %s" $launch $capture $worst $worst_pair]
      set result FAIL
    }
    puts $report [format "%-22s %7d %10.3f %7.2f  %-8s %s" "$launch -> $capture" $pairs $worst $crossing_limit $result $worst_pair]
  }
}

if { $all_pairs == 0 } {
  lappend failures "no crossing register pairs found"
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
