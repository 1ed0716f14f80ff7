source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set path_count [expr { [info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 10 }]
set failures $::layout_failures

# The partition's constraints are read once for each instance, with every command that names a clock,
# a budget or a load left to the top's constraints. Its exceptions are applied under the instance. A
# port becomes a -through at the instance pin, and a clock in -to becomes the instance's registers and
# SRAMs on that clock, so that no exception reaches the top's own paths.
namespace eval partition {
  variable instance ""
  variable ports {}
  variable clocks {}
  variable applied {}
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_driving_cell set_load set_input_delay set_output_delay set_input_transition set_timing_derate
                 set_max_transition set_max_fanout set_max_capacitance} {
  proc partition::$command args {}
}
foreach command {set_clock_groups set_clock_sense set_sense set_data_check set_max_time_borrow group_path
                 set_disable_timing all_registers} {
  proc partition::$command args "error \"partition constraints: $command is not translated to the flat run\""
}

proc partition::source { file } {
  if { [file tail $file] != "sdc.tcl" } {
    error "partition constraints source $file"
  }
}

proc partition::at_mean_arrival { args } {
  return {}
}

proc partition::lookup { command arguments } {
  variable instance
  set flags [lmap argument $arguments { expr { [string match -* $argument] ? $argument : [continue] } }]
  set objects {}
  foreach pattern [lmap argument $arguments { expr { [string match -* $argument] ? [continue] : $argument } }] {
    foreach name $pattern {
      set found [eval [list ::$command -quiet] $flags [list $instance/$name]]
      if { [llength $found] == 0 } {
        error "partition constraints: $command $name matches nothing under $instance"
      }
      lappend objects {*}$found
    }
  }
  return $objects
}

proc partition::get_pins { args } {
  return [lookup get_pins $args]
}

proc partition::get_cells { args } {
  return [lookup get_cells $args]
}

proc partition::get_nets { args } {
  return [lookup get_nets $args]
}

proc partition::get_ports { args } {
  variable ports
  set found [lookup get_pins $args]
  lappend ports {*}$found
  return $found
}

proc partition::all_inputs { } {
  variable instance
  variable ports
  set found [::get_pins -quiet $instance/* -filter "direction==input"]
  lappend ports {*}$found
  return $found
}

proc partition::all_outputs { } {
  variable instance
  variable ports
  set found [::get_pins -quiet $instance/* -filter "direction==output"]
  lappend ports {*}$found
  return $found
}

proc partition::get_clocks { args } {
  variable clocks
  set found [eval [linsert $args 0 ::get_clocks -quiet]]
  lappend clocks {*}$found
  return $found
}

proc partition::all_clocks { } {
  variable clocks
  set found [::all_clocks]
  lappend clocks {*}$found
  return $found
}

# The top's case analysis holds the partition's mode pins through its ports.
proc partition::set_case_analysis { value objects } {
  variable ports
  set inner [lmap object $objects { expr { $object in $ports ? [continue] : $object } }]
  if { [llength $inner] } {
    ::set_case_analysis $value $inner
  }
}

# registers and SRAMs of the instance that the clock reaches
proc partition::clocked_cells { clock } {
  variable instance
  set cells [lmap cell [::all_registers -clock $clock -cells] {
    expr { [string match $instance/* [get_full_name $cell]] ? $cell : [continue] }
  }]
  foreach sram [::get_cells -quiet $instance/* -filter "ref_name=~RM_IHPSG13_*"] {
    foreach pin [::get_pins -quiet [get_full_name $sram]/*_CLK] {
      if { [lsearch -exact [get_property $pin clocks] $clock] >= 0 } {
        lappend cells $sram
        break
      }
    }
  }
  return $cells
}

proc partition::exception { command arguments } {
  variable instance
  variable ports
  variable clocks
  variable applied
  set options {}
  set from {}
  set to {}
  set throughs {}
  set from_given 0
  set to_given 0
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -from {
        set from [lindex $arguments [incr index]]
        set from_given 1
      }
      -to {
        set to [lindex $arguments [incr index]]
        set to_given 1
      }
      -through { lappend throughs [lindex $arguments [incr index]] }
      -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        error "partition constraints: $command $argument is not translated to the flat run"
      }
      default { lappend options $argument }
    }
  }

  if { ($from_given && [llength $from] == 0) || ($to_given && [llength $to] == 0) } {
    error "partition constraints: $command names no object of the flat level in -from or -to"
  }

  set from_ports [lmap object $from { expr { $object in $ports ? $object : [continue] } }]
  set from [lmap object $from { expr { $object in $ports ? [continue] : $object } }]
  set to_ports [lmap object $to { expr { $object in $ports ? $object : [continue] } }]
  set to_clocks [lmap object $to { expr { $object in $clocks ? $object : [continue] } }]
  set to [lmap object $to { expr { $object in $ports || $object in $clocks ? [continue] : $object } }]
  if { [llength $from_ports] } {
    set throughs [linsert $throughs 0 $from_ports]
  }
  if { [llength $to_ports] } {
    lappend throughs $to_ports
  }
  foreach clock $to_clocks {
    lappend to {*}[clocked_cells $clock]
  }
  set named [concat [lmap object $from { expr { $object in $clocks ? [continue] : $object } }] {*}$throughs $to]
  if { [llength $named] == 0 } {
    foreach clock [::all_clocks] {
      lappend to {*}[clocked_cells $clock]
    }
  }
  if { [llength $to_clocks] && [llength $to] == 0 } {
    error "partition constraints: no register of $instance on [lmap clock $to_clocks { get_name $clock }]"
  }

  set line [list ::$command {*}$options]
  if { [llength $from] } {
    lappend line -from $from
  }
  foreach through $throughs {
    lappend line -through $through
  }
  if { [llength $to] } {
    lappend line -to $to
  }
  # The timer parses its caller's command text as a list to name the constraint's line, and the
  # argument expansion operator breaks that parse, so the command is run through eval.
  eval $line
  set from_names [lmap object $from { get_name $object }]
  lappend applied [format "%s %s, from %s, %d through lists, to %d objects" $instance \
    [concat $command $options] [expr { [llength $from] ? $from_names : "-" }] [llength $throughs] [llength $to]]
}

foreach command {set_multicycle_path set_false_path set_max_delay set_min_delay} {
  proc partition::$command args "exception $command \$args"
}

set partition_sdc [expr { [info exists ::env(TIMING_PARTITION_SDC)] ? $::env(TIMING_PARTITION_SDC) : "" }]
set partition_instances [expr { [info exists ::env(TIMING_PARTITIONS)] ? $::env(TIMING_PARTITIONS) : "" }]
if { $partition_sdc != "" } {
  set stream [open $partition_sdc]
  set partition_text [read $stream]
  close $stream
  foreach instance $partition_instances {
    set partition::instance $instance
    set partition::ports {}
    set partition::clocks {}

    # The constraints' own variables live apart from the state above.
    namespace delete {*}[namespace children partition]
    namespace eval partition::sdc {
      namespace path ::partition
    }
    if { [catch { namespace eval partition::sdc $partition_text } message] } {
      lappend failures "partition constraints under $instance: $message"
    }
  }
  if { [llength $partition_instances] == 0 } {
    lappend failures "partition constraints given without instances"
  }
}


set report [open $::env(TIMING_REPORT) w]
set clocking [expr { $::clock_tree_built ? "propagated" : "ideal" }]
puts $report "flat timing of $::env(LAYOUT_TOP), mode $mode, $corner corner, parasitics $::layout_parasitics, clocks $clocking"
if { $partition_sdc != "" } {
  puts $report "[llength $partition::applied] exceptions of $partition_sdc under $partition_instances"
  foreach line $partition::applied {
    puts $report "  $line"
  }
}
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
  set result pass
  if { $worst < 0 } {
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
