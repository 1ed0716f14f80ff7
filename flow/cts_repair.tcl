set block [ord::get_db_block]
set max_fanout 8
estimate_parasitics -placement

proc clock_root_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc net_load_count { net } {
  expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }
}

# SRAMs onto the branch of their input registers
# Each SRAM takes the free-running leaf net that clocks most of the registers at its inputs and has
# room for its clock pins under the fanout limit. Gated leaves are never taken.
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend sram_pins $inst_name [list $pin $net_name]
}
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set clock_name [lindex $pins 0 1]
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
    if { [clock_root_port $leaf] == $clock_name } {
      dict incr votes [$leaf getName]
    }
  }
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best ""
  foreach {leaf_name count} $votes {
    set leaf [$block findNet $leaf_name]
    if { [net_load_count $leaf] + [llength $pins] > $max_fanout } {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $count > [lindex $best 1] || ($count == [lindex $best 1] && $distance < [lindex $best 2]) } {
      set best [list $leaf $count $distance]
    }
  }

  # Where every such leaf is full, a copy of the busiest one's buffer on the same parent drives the SRAM.
  if { $best == "" } {
    foreach {leaf_name count} [lsort -stride 2 -index 1 -integer -decreasing $votes] {
      set driver ""
      foreach iterm [[$block findNet $leaf_name] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      set parent [[$driver findITerm A] getNet]
      if { [net_load_count $parent] + 1 > $max_fanout } {
        continue
      }
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_sram"]
      [$copy findITerm A] connect $parent
      set net [odb::dbNet_create $block "[$driver getName]_sram_net"]
      $net setSigType CLOCK
      [$copy findITerm X] connect $net
      $copy setLocation {*}[$driver getLocation]
      $copy setPlacementStatus PLACED
      set best [list $net $count 0]
      break
    }
  }

  # Where every register at the inputs sits behind a clock gate, the free leaf nearby whose arrival
  # comes closest to theirs drives the SRAM.
  if { $best == "" } {
    set total 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
      if { [llength $clock_pin] == 1 } {
        set total [expr { $total + [get_property $clock_pin arrival_max_rise] }]
        incr count
      }
    }
    if { $count == 0 } {
      error "cts: no register clocks the inputs of $inst_name"
    }
    set aim [expr { $total / $count }]
    foreach net [$block getNets] {
      if { ![string match clkbuf_leaf_* [$net getName]] && ![string match clknet_leaf_* [$net getName]] } {
        continue
      }
      if { [clock_root_port $net] != $clock_name || [net_load_count $net] + [llength $pins] > $max_fanout } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      lassign [[$driver getInst] getLocation] x y
      if { abs($x - $pin_x) + abs($y - $pin_y) > 200 * [$block getDbUnitsPerMicron] } {
        continue
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set difference [expr { abs($arrival - $aim) }]
      if { $best == "" || $difference < [lindex $best 2] } {
        set best [list $net 0 $difference]
      }
    }
  }
  if { $best == "" } {
    error "cts: no leaf net of $clock_name with room for the clock pins of $inst_name"
  }
  set leaf [lindex $best 0]
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $leaf
  }

  # The wire to the SRAM's clock pins slows the leaf, so its buffer is made stronger.
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $::env(CLOCK_SRAM_LEAF_CELL)]
    }
  }
  puts "cts: $inst_name on [$leaf getName], which clocks [lindex $best 1] of its input registers"
}
estimate_parasitics -placement

# one latency for the three trees
# The earlier clocks get buffers at their root, one at a time, until their mean register arrival is
# within half a buffer of the latest. The top then balances only the arrivals at the clock pins.
proc clock_mean_latency { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if { [get_property [$pin instance] is_macro] } {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if { [string is double -strict $time] && $time > -1e30 } {
      set total [expr { $total + $time }]
      incr count
    }
  }
  expr { $count ? $total / $count : 0.0 }
}

set tree_clocks {clk_sym clk_half clk_qtr}
set means {}
foreach clock $tree_clocks {
  dict set means $clock [clock_mean_latency $clock]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set balance_cell $::env(CLOCK_BALANCE_CELL)
foreach clock $tree_clocks {
  set port [$block findBTerm $clock]
  set micron [$block getDbUnitsPerMicron]
  set port_box [$port getBBox]
  set location [list [expr { [$port_box xCenter] / double($micron) }] [expr { [$port_box yCenter] / double($micron) - 20.0 }]]
  set added 0
  while { 1 } {
    set mean [clock_mean_latency $clock]
    if { $added == 0 } {
      set step 0.1
    }
    if { $target - $mean < $step / 2 } {
      break
    }
    set buffer [insert_buffer -buffer_cell $balance_cell -net [get_nets $clock] -location $location \
      -buffer_name ${clock}_balance -net_name ${clock}_balanced]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set step [expr { [clock_mean_latency $clock] - $mean }]
    incr added
  }
  puts [format "cts: %s mean latency %.3f ns with %d balance buffers, latest clock %.3f ns" \
    $clock [clock_mean_latency $clock] $added $target]
}

# constraints again, now that port budgets can refer to the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en at 0, so the shift constraints join as a second mode and
# every repair below covers both. The mode's scenes must stand, with wires, before its constraints are
# read, because their port budgets are measured on them.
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
