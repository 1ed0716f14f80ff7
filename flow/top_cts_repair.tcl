set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set max_fanout 8

source [file join [file dirname [info script]] top_clock_balance.tcl]

# root registers and host_clk back at the root
# The pin drives two equal buffers, which keeps every net under the fanout limit of 8 and gives the
# port its buffer. The divider shares the first with the matched delay, so both see one edge.
set pin_net [[$block findBTerm clk_sym] getNet]
set root_loads {}
foreach entry $::root_clock_pins {
  lappend root_loads [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
}
set first {}
set second {}
foreach iterm [$pin_net getITerms] {
  lappend first $iterm
  $iterm disconnect
}
foreach iterm $root_loads {
  if { [regexp {^u_clock_reset\.divider\\?\[} [[$iterm getInst] getName]] || [llength $second] >= $max_fanout } {
    lappend first $iterm
  } else {
    lappend second $iterm
  }
}
while { [llength $first] > $max_fanout } {
  lappend second [lindex $first end]
  set first [lrange $first 0 end-1]
}
set root_location [[[lindex $first 0] getInst] getLocation]
foreach side {first second} loads [list $first $second] {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_sym_root_$side]
  set net [odb::dbNet_create $block clk_sym_root_${side}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$root_location
  $buffer setPlacementStatus PLACED
  place_on_free_sites clk_sym_root_$side
  foreach iterm $loads {
    $iterm connect $net
  }
}
global_connect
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


# SRAMs onto the branch of their input registers
set sram_pins {}
set sram_copies 0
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
    set copy_name "[$driver getName]_sram[incr sram_copies]"
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    [$copy findITerm A] connect $parent
    set net [odb::dbNet_create $block "${copy_name}_net"]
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

# The wire to the SRAM clock pins slowed their leaves to 255 ps of slew at the typical corner, over
# the 150 ps allowed, so the buffers that drive them are made stronger.
dict for {inst_name pins} $sram_pins {
  foreach pin $pins {
    set driver [clock_driver [[[$block findInst $inst_name] findITerm $pin] getNet]]
    [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  }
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
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [expr { round($x * $micron) }] [expr { round($y * $micron) }]
  $inst setPlacementStatus PLACED
  place_on_free_sites $name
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
# The bar's row is kept free of cells until the trunk stands in it.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] == $bar_y } {
    odb::dbBlockage_destroy $blockage
  }
}
set bar_y [expr { $bar_y / double($micron) }]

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

  set root [trunk_buffer ${clock}_trunk_root $node_cell [expr { $root_x + $offset }] $root_y [$driver getNet]]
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
set ::balance_parasitics {estimate_parasitics -placement}
balance_trees cts

# host_clk for the bridge
# The bridge's own tree is taken as 1.5 ns at the slow corner, so the forwarded clock leaves the pin
# that much ahead of the block's clk_half registers.
set bridge_tree 1.5
set host_driver [clock_driver [[$block findBTerm host_clk] getNet]]
set host_pin [get_pins [[$host_driver getInst] getName]/A]
set ::host_output [get_pins [[$host_driver getInst] getName]/X]
proc host_arrival { } {
  get_property $::host_output arrival_max_rise
}
set host_target [expr { $::balance_aim - $bridge_tree }]
set added 0
while { $added < 12 && [balance_step host_clk_delay $host_pin [location_of [$host_driver getInst]] host_arrival $host_target] } {
  incr added
}
puts [format "cts: host_clk at %.3f ns with %d delay cells, aim %.3f ns" [host_arrival] $added $host_target]
foreach name [concat $::trunk_cells clk_sym_root_first clk_sym_root_second] {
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

source [file join [file dirname [info script]] test_nets.tcl]
without_test_case {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [sta::scenes] {
  puts [format "cts: %s setup %.3f hold %.3f" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
