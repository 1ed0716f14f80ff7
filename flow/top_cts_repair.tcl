set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set max_fanout 8
estimate_parasitics -placement

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# a leaf is free when only buffers and inverters stand between it and its clock mux
proc free_leaf { net } {
  while { 1 } {
    set driver [clock_driver $net]
    if { $driver == "" } {
      return 0
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(buf|inv)_} $cell] } {
      return [regexp {^sg13g2_mux2_} $cell]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc location_of { inst } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr { $x / double($micron) }] [expr { $y / double($micron) }]
}

# SRAMs onto the branch of their input registers
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend sram_pins $inst_name $pin
}
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![string match *BIST* $pin] && ![string match *_CLK $pin] } {
      lappend inputs [get_pins $inst_name/$pin]
    }
  }
  set votes {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { [$start is_top_level_port] } {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
    if { [llength $clock_pin] == 0 } {
      continue
    }
    set leaf [$block findNet [get_full_name [get_nets -of_objects $clock_pin]]]
    if { [free_leaf $leaf] } {
      dict incr votes [$leaf getName]
    }
  }
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set best ""
  foreach {leaf_name count} $votes {
    set leaf [$block findNet $leaf_name]
    if { [llength [$leaf getITerms]] - 1 + [llength $pins] > $max_fanout } {
      continue
    }
    lassign [[[clock_driver $leaf] getInst] getLocation] x y
    set distance [expr { abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter]) }]
    if { $best == "" || $count > [lindex $best 1] || ($count == [lindex $best 1] && $distance < [lindex $best 2]) } {
      set best [list $leaf $count $distance]
    }
  }
  if { $best == "" } {
    error "cts: no free leaf net with room for the clock pins of $inst_name"
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect [lindex $best 0]
  }
  puts "cts: $inst_name on [[lindex $best 0] getName], which clocks [lindex $best 1] of its input registers"
}

# H trunk to the partition clock pins
# Each clock runs from a root buffer beside its mux down a stem to the strip between the partitions
# and the buffer SRAMs, then along a bar to a node between each pair of partitions and on to the
# pins. The three trunks are alike, so the pins of one partition see the same delay on each.
proc trunk_buffer { name master x y input } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [expr { round($x * $micron) }] [expr { round($y * $micron) }]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $name
  return $output
}

proc trunk_run { name input x0 y0 x1 y1 end_master } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil($length / $::trunk_step))) }]
  set net $input
  for { set i 1 } { $i < $count } { incr i } {
    set x [expr { $x0 + ($x1 - $x0) * $i / double($count) }]
    set y [expr { $y0 + ($y1 - $y0) * $i / double($count) }]
    set net [trunk_buffer ${name}_repeater$i $::trunk_repeater $x $y $net]
  }
  trunk_buffer $name $end_master $x1 $y1 $net
}

set ::trunk_cells {}
set ::trunk_step 450.0
set ::trunk_repeater sg13g2_buf_8
set node_cell sg13g2_buf_16
set tree_clocks {clk_sym clk_half clk_qtr}

# the bar runs in the first row above the partitions
set partition_top 0
foreach entry $::partition_clock_pins {
  set partition_top [expr { max($partition_top, [[[$block findInst [lindex $entry 0]] getBBox] yMax]) }]
}
set bar_y ""
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if { $row_y >= $partition_top && ($bar_y == "" || $row_y < $bar_y) } {
    set bar_y $row_y
  }
}
set bar_y [expr { $bar_y / double($micron) }]

set trunk_roots {}
set mux_nets {}
foreach clock $tree_clocks {
  set offset [expr { ([lsearch $tree_clocks $clock] - 1) * 10.0 }]
  set pins {}
  set driver ""
  foreach entry $::partition_clock_pins {
    lassign $entry inst_name pin driver_name driver_pin
    if { $pin != $clock } {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lappend pins [list [expr { [[$iterm getBBox] xCenter] / double($micron) }] $iterm]
    set driver [[$block findInst $driver_name] findITerm $driver_pin]
  }
  set pins [lsort -real -index 0 $pins]
  if { [llength $pins] != 4 } {
    error "cts: $clock reaches [llength $pins] partition clock pins, not four"
  }
  set west_x [expr { ([lindex $pins 0 0] + [lindex $pins 1 0]) / 2 }]
  set east_x [expr { ([lindex $pins 2 0] + [lindex $pins 3 0]) / 2 }]
  set centre_x [expr { ($west_x + $east_x) / 2 }]
  lassign [location_of [$driver getInst]] root_x root_y
  dict set mux_nets $clock [[$driver getNet] getName]

  set root [trunk_buffer ${clock}_trunk_root $node_cell [expr { $root_x + $offset }] $root_y [$driver getNet]]
  lappend trunk_roots $clock ${clock}_trunk_root
  set stem [trunk_run ${clock}_trunk_stem $root [expr { $centre_x + $offset }] $root_y \
    [expr { $centre_x + $offset }] $bar_y $node_cell]
  foreach side {west east} node_x [list $west_x $east_x] ends [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set node [trunk_run ${clock}_trunk_$side $stem [expr { $centre_x + $offset }] $bar_y \
      [expr { $node_x + $offset }] $bar_y $node_cell]
    foreach end $ends {
      lassign $end pin_x iterm
      set partition [[$iterm getInst] getName]
      set tap [trunk_run ${clock}_trunk_$partition $node [expr { $node_x + $offset }] $bar_y \
        [expr { $pin_x + $offset }] $bar_y $::trunk_repeater]
      $iterm connect $tap
    }
  }
}
global_connect
detailed_placement
foreach name $::trunk_cells {
  set_dont_touch [get_cells $name]
}
estimate_parasitics -placement
puts "cts: [llength $::trunk_cells] trunk buffers, bar at y $bar_y"

# root balance
# The clock that reaches the partition pins first gets buffers ahead of its trunk until its mean pin
# arrival is within half a buffer of the latest.
proc partition_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet u_port*/$clock] {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  expr { $total / $count }
}

proc balance_step { name cell loads location } {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
  set_dont_touch $buffer
  estimate_parasitics -placement
}

set arrivals {}
foreach clock $tree_clocks {
  dict set arrivals $clock [partition_arrival $clock]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach {clock root_name} $trunk_roots {
  set root_pin [get_pins $root_name/A]
  set location [location_of [$block findInst $root_name]]
  set added 0
  set step 0.15
  while { $latest - [partition_arrival $clock] >= $step / 2 && $step > 0.01 && $added < 20 } {
    set before [partition_arrival $clock]
    balance_step ${clock}_trunk_balance sg13g2_buf_4 $root_pin $location
    set step [expr { [partition_arrival $clock] - $before }]
    incr added
  }
  puts [format "cts: %s partition pins at %.3f ns with %d balance buffers, latest clock %.3f ns" \
    $clock [partition_arrival $clock] $added $latest]
}

# top trees to the partitions' registers
# Each partition clocks its registers a fixed time after its pins, as its Liberty view states. The top's
# own tree of that clock gets delay cells at its root until its mean register arrival is within half a
# step of the partition registers'.
proc partition_tree_latency { library pin } {
  set text [read [set stream [open $library]]]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [expr { $start + 4000 }]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;.*?values\\(\"(\[-0-9.e\]+)\"\\)" $body -> value
    lappend values $value
  }
  expr { ([lindex $values 0] + [lindex $values 1]) / 2 }
}

# The divider and its root synchronizer are clocked at the pin by design and are left out.
proc tree_mean { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name [$pin instance]]
    if { [get_property [$pin instance] is_macro] || [string match u_clock_reset.divider* $name]
         || [string match u_clock_reset.u_sym_sync.* $name] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  expr { $count ? $total / $count : 0.0 }
}

set partition_library [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *fec_port_slow.lib]
set host_net [[$block findBTerm host_clk] getNet]
set targets {}
foreach clock {clk_sym clk_half} {
  set target [expr { [partition_arrival $clock] + [partition_tree_latency $partition_library $clock] }]
  dict set targets $clock $target
  set mux_net [dict get $mux_nets $clock]
  set loads {}
  foreach iterm [[$block findNet $mux_net] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [string match *_trunk_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm X]
    if { $output != "NULL" && [$output getNet] == $host_net } {
      continue
    }
    lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  set location [location_of [[clock_driver [$block findNet $mux_net]] getInst]]
  set added 0
  set step 0.0
  while { 1 } {
    set gap [expr { $target - [tree_mean $clock] }]
    if { $gap < max(0.05, $step / 2) || $added >= 12 } {
      break
    }
    set cell [expr { $gap > 0.9 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2") }]
    set before [tree_mean $clock]
    balance_step ${clock}_tree_delay $cell $loads $location
    set step [expr { [tree_mean $clock] - $before }]
    incr added
  }
  puts [format "cts: %s top registers at %.3f ns with %d delay cells, partition registers at %.3f ns" \
    $clock [tree_mean $clock] $added $target]
}

# host_clk for the bridge
# The bridge's own tree is taken as 1.5 ns at the slow corner, so the forwarded clock leaves the pin
# that much ahead of the block's clk_half registers.
set bridge_tree 1.5
set host_driver [clock_driver $host_net]
set host_pin [get_pins [[$host_driver getInst] getName]/A]
proc host_arrival { } {
  get_property [get_pins [[clock_driver [[ord::get_db_block] findBTerm host_clk] getNet]] getInst] getName]/X] arrival_max_rise
}
set host_target [expr { [dict get $targets clk_half] - $bridge_tree }]
set added 0
set step 0.0
while { 1 } {
  set gap [expr { $host_target - [host_arrival] }]
  if { $gap < max(0.05, $step / 2) || $added >= 12 } {
    break
  }
  set cell [expr { $gap > 0.9 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2") }]
  set before [host_arrival]
  balance_step host_clk_delay $cell $host_pin [location_of [$host_driver getInst]]
  set step [expr { [host_arrival] - $before }]
  incr added
}
puts [format "cts: host_clk at %.3f ns with %d delay cells, aim %.3f ns" [host_arrival] $added $host_target]
detailed_placement

# constraints again, now that port budgets can refer to the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# The functional constraints hold scan_en at 0, so the shift paths get their hold repair against the
# shift constraints, which replace the functional ones in this session until they are read again.
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach corner $::env(CORNERS) {
  if { [lsearch [lmap scene [sta::scenes] { $scene name }] shift_$corner] < 0 } {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [sta::scenes] {
  if { ![string match shift_* [$scene name]] } {
    puts [format "cts: %s setup %.3f hold %.3f" [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
