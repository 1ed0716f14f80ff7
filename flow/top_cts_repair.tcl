set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set max_fanout 8

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# root registers and host_clk back at the root
set pin_net [[$block findBTerm clk_sym] getNet]
foreach entry $::root_clock_pins {
  [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] connect $pin_net
}
lassign $::host_clock_pin host_name host_pin host_net_name
[[$block findInst $host_name] findITerm $host_pin] connect [$block findNet $host_net_name]

estimate_parasitics -placement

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

proc leaf_arrival { net } {
  set driver [clock_driver $net]
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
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
  if { $best != "" } {
    foreach pin $pins {
      [$inst findITerm $pin] connect [lindex $best 0]
    }
    puts "cts: $inst_name on [[lindex $best 0] getName], which clocks [lindex $best 1] of its input registers"
    continue
  }

  # Where every leaf of its registers is full, a copy of the busiest one's buffer on the same parent
  # drives the SRAM, or else the nearby leaf whose arrival comes closest to theirs.
  foreach {leaf_name count} [lsort -stride 2 -index 1 -integer -decreasing $votes] {
    set driver [[clock_driver [$block findNet $leaf_name]] getInst]
    set parent [[$driver findITerm A] getNet]
    if { [llength [$parent getITerms]] > $max_fanout } {
      continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_sram"]
    [$copy findITerm A] connect $parent
    set net [odb::dbNet_create $block "[$driver getName]_sram"]
    $net setSigType CLOCK
    [$copy findITerm X] connect $net
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    set best $net
    puts "cts: $inst_name on a copy of [$driver getName], which clocks $count of its input registers"
    break
  }
  if { $best != "" } {
    continue
  }
  set aim 0.0
  foreach {leaf_name count} $votes {
    set aim [expr { $aim + [leaf_arrival [$block findNet $leaf_name]] / ([llength $votes] / 2) }]
  }
  foreach net [$block getNets] {
    set driver [clock_driver $net]
    if { $driver == "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]
         || [llength [$net getITerms]] - 1 + [llength $pins] > $max_fanout || ![free_leaf $net] } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if { abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter]) > 200 * $micron } {
      continue
    }
    set difference [expr { abs([leaf_arrival $net] - $aim) }]
    if { $best == "" || $difference < [lindex $best 1] } {
      set best [list $net $difference]
    }
  }
  if { $best == "" } {
    error "cts: no free leaf net with room for the clock pins of $inst_name"
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect [lindex $best 0]
  }
  puts [format "cts: %s on %s, %.3f ns from its registers' leaves" $inst_name [[lindex $best 0] getName] [lindex $best 1]]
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

# the bar runs in the first row above the partitions and their blockage
set partition_top 0
foreach entry $::partition_clock_pins {
  set partition_top [expr { max($partition_top, [[[$block findInst [lindex $entry 0]] getBBox] yMax]) }]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] < $partition_top && [$box yMax] >= $partition_top } {
    set partition_top [$box yMax]
  }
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
estimate_parasitics -placement
puts "cts: [llength $::trunk_cells] trunk buffers, bar at y $bar_y"

# one register arrival for every tree
# Each partition clocks its registers a fixed time after its pins, as its Liberty view states. The aim
# is the latest of the partitions' registers and the top's own trees. Each trunk gets delay ahead of it
# until its partitions' registers arrive there, and each of the top's trees gets delay at its root.
proc partition_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet u_port*/$clock] {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  expr { $total / $count }
}

proc partition_tree_latency { library pin } {
  set text [read [set stream [open $library]]]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [expr { $start + 8000 }]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;.*?values\\(\"(\[-0-9.e\]+)\[,\"\]" $body -> value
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

# One cell of delay ahead of the loads: each size is tried in turn, and the one that brings the
# arrival nearest the aim stays, if any brings it nearer at all.
proc unbalance { buffer } {
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

proc balance_step { name loads location measure aim } {
  set best ""
  set best_miss [expr { abs($aim - [$measure]) }]
  foreach cell {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net]
    estimate_parasitics -placement
    set miss [expr { abs($aim - [$measure]) }]
    unbalance $buffer
    if { $miss < $best_miss } {
      set best $cell
      set best_miss $miss
    }
  }
  if { $best == "" } {
    return 0
  }
  set buffer [insert_buffer -buffer_cell $best -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net]
  set_dont_touch $buffer
  estimate_parasitics -placement
  return 1
}

proc balanced_pins { } {
  partition_arrival $::balanced_clock
}

proc balanced_tree { } {
  tree_mean $::balanced_clock
}

set partition_library [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *fec_port_slow.lib]
set latency {}
set arrivals {}
foreach clock $tree_clocks {
  dict set latency $clock [partition_tree_latency $partition_library $clock]
  lappend arrivals [expr { [partition_arrival $clock] + [dict get $latency $clock] }]
}
foreach clock {clk_sym clk_half} {
  lappend arrivals [tree_mean $clock]
}
set aim [tcl::mathfunc::max {*}$arrivals]

foreach {clock root_name} $trunk_roots {
  set pin_aim [expr { $aim - [dict get $latency $clock] }]
  set root_pin [get_pins $root_name/A]
  set location [location_of [$block findInst $root_name]]
  set ::balanced_clock $clock
  set added 0
  while { $added < 12 && [balance_step ${clock}_trunk_balance $root_pin $location balanced_pins $pin_aim] } {
    incr added
  }
  puts [format "cts: %s partition pins at %.3f ns with %d delay cells, registers %.3f ns later, aim %.3f ns" \
    $clock [partition_arrival $clock] $added [dict get $latency $clock] $aim]
}

set host_net [[$block findBTerm host_clk] getNet]
foreach clock {clk_sym clk_half} {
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
  set ::balanced_clock $clock
  set added 0
  while { $added < 12 && [balance_step ${clock}_tree_delay $loads $location balanced_tree $aim] } {
    incr added
  }
  puts [format "cts: %s top registers at %.3f ns with %d delay cells, aim %.3f ns" \
    $clock [tree_mean $clock] $added $aim]
}

# host_clk for the bridge
# The bridge's own tree is taken as 1.5 ns at the slow corner, so the forwarded clock leaves the pin
# that much ahead of the block's clk_half registers.
set bridge_tree 1.5
set host_driver [clock_driver $host_net]
set host_pin [get_pins [[$host_driver getInst] getName]/A]
set ::host_output [get_pins [[$host_driver getInst] getName]/X]
proc host_arrival { } {
  get_property $::host_output arrival_max_rise
}
set host_target [expr { $aim - $bridge_tree }]
set added 0
while { $added < 12 && [balance_step host_clk_delay $host_pin [location_of [$host_driver getInst]] host_arrival $host_target] } {
  incr added
}
puts [format "cts: host_clk at %.3f ns with %d delay cells, aim %.3f ns" [host_arrival] $added $host_target]
foreach name $::trunk_cells {
  set_dont_touch [get_cells $name]
}
detailed_placement

# constraints again, now that port budgets can refer to the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en at 0, so the shift constraints join as a second mode and
# every repair covers both. The mode's scenes must stand, with wires, before its constraints are read,
# because their port budgets are measured on them.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
estimate_parasitics -placement
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [sta::scenes] {
  puts [format "cts: %s setup %.3f hold %.3f" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
