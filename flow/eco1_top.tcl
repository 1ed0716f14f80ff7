source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set extraction [list -ext_model_file $::env(RCX_RULES)]
source $::env(ECO1_ROUTE_TCL)

proc eco_summary { label } {
  foreach scene [sta::scenes] {
    puts [format "eco1: %s %s setup %.3f hold %.3f" $label [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts [format "eco1: %s slew violations %d" $label [sta::max_slew_violation_count]]
}

proc routed_parasitics { } {
  extract_parasitics {*}$::extraction
  write_spef $::env(RESULTS_DIR)/eco1.spef
  read_spef $::env(RESULTS_DIR)/eco1.spef
}

# both modes on the extracted wires, as in the flow's routed repair
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
routed_parasitics
set_mode shift
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
eco_summary start

# cells of the released layout, which keep their places
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
open_edits
remove_fillers

# partition pins
# A partition was closed with 20 fF on each output and an sg13g2_buf_4 on each input, so every data
# pin gets a buffer of its own beside it, on the top's side of the edge. A north input's buffer
# stands 40 to 60 um off across the wire strip, so it is an sg13g2_buf_8. The strip above the
# partitions is kept for wires but for its first row, the trunk row, so a north pin under a buffer
# SRAM can be reached only from that row, which is full. Such pins keep their released drivers. The
# forwarded clocks keep theirs too, because the clocks are frozen.
set skipped_pins {clk_sym clk_half clk_qtr phy_tx_clk}
set pin_offset 4.0
set reach 60.0
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fec_port" } {
    lappend memories [$inst getBBox]
  }
}
set added {}
set pin_nets {}
set kept {}
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "fec_port" } {
    continue
  }
  set edge [$partition getBBox]
  set partition_name [$partition getName]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || $pin_name in $skipped_pins } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr { double($pin_x) / $microns }]
    set north [expr { $pin_y > ([$edge yMin] + [$edge yMax]) / 2 }]
    if { $north } {
      set y [expr { double([$edge yMax]) / $microns + $pin_offset }]
    } else {
      set y [expr { double([$edge yMin]) / $microns - $pin_offset }]
    }
    set covered 0
    foreach box $memories {
      if { $north && $pin_x > [$box xMin] - 10 * $microns && $pin_x < [$box xMax] + 10 * $microns
           && [$box yMin] - [$edge yMax] < $reach * $microns } {
        set covered 1
      }
    }
    if { $covered } {
      lappend kept $partition_name/$pin_name
      continue
    }
    set label [string map {[ _ ] {}} ${partition_name}_$pin_name]
    set sta_pin [get_pins $partition_name/$pin_name]
    if { [$iterm isOutputSignal] } {
      set buffer [insert_buffer -net [get_nets -of_objects $sta_pin] -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name eco1_out_$label -net_name eco1_out_$label]
    } else {
      # the pin's antenna diode stays beside it
      set loads [list $sta_pin]
      foreach other [$net getITerms] {
        if { [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
          lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
      set buffer [insert_buffer -load_pins $loads -buffer_cell [expr { $north ? "sg13g2_buf_8" : "sg13g2_buf_4" }] \
        -location [list $x $y] -buffer_name eco1_in_$label -net_name eco1_in_$label]
    }
    lappend added [get_full_name $buffer]
    lappend pin_nets [get_full_name [get_nets -of_objects $sta_pin]]
  }
}

# The repairs leave the buffers and their wires to the pins as they are.
set_dont_touch $added
set_dont_touch [get_nets $pin_nets]
puts "eco1: [llength $added] partition pin buffers, released drivers kept at [join $kept {, }]"

# Every cell of the release keeps its place. The new ones are legalized into the free sites.
proc legalize { } {
  set moving 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $::released [$inst getName]] } {
      $inst setPlacementStatus LOCKED
    } elseif { ![[$inst getMaster] isFiller] } {
      incr moving
    }
  }
  puts "eco1: $moving cells to legalize"
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}

# Drivers of slow nets grow in place where the free sites beside them allow it. A cell that
# would have to move keeps its size, and its net gets a buffer instead.
proc grow_in_place { target } {
  set block [ord::get_db_block]
  # occupied spans by row, fillers removed, with the macros, hard blockages and row ends
  set spans {}
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend spans $y [list [$box xMax] [expr { [$box xMax] + 1 }]]
    foreach obstacle $obstacles {
      lassign $obstacle left bottom right top
      if { $bottom < [$box yMax] && $top > $y && $right > [$box xMin] && $left < [$box xMax] } {
        dict lappend spans $y [list $left $right]
      }
    }
  }
  foreach row [dict keys $spans] {
    dict set spans $row [lsort -integer -index 0 [dict get $spans $row]]
  }
  set grown 0
  set tried 0
  set violators {}
  set report [file tempfile path]
  close $report
  report_check_types -max_slew -violators > $path
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name] } {
      lappend violators $name
    }
  }
  close $stream
  file delete $path
  set drivers {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } continue
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if { [sta::is_clock $driver] } continue
      set cell [get_cells -of_objects $driver]
      if { [get_property $cell is_macro] || [get_property $cell is_hierarchical] } continue
      dict set drivers [get_full_name $cell] [get_full_name $driver]
    }
  }
  dict for {cell_name driver_name} $drivers {
    set inst [$block findInst $cell_name]
    if { $inst eq "NULL" } continue
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*)_([0-9]+)$} $master -> family size] } continue
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet ${family}_*] {
      set other [get_name $lib_cell]
      if { [regexp "^${family}_(\[0-9\]+)\$" $other -> other_size] && $other_size > $size } {
        lappend sizes [list $other_size $other]
      }
    }
    if { ![llength $sizes] } continue
    incr tried
    set box [$inst getBBox]
    set left [$box xMin]
    set row [$box yMin]
    set right [$box xMax]
    set limit 1e12
    foreach span [dict get $spans $row] {
      if { [lindex $span 0] >= $right && [lindex $span 0] < $limit } {
        set limit [lindex $span 0]
      }
    }
    set net [get_nets -of_objects [get_pins $driver_name]]
    foreach entry [lsort -integer -index 0 $sizes] {
      set new_master [[ord::get_db] findMaster [lindex $entry 1]]
      if { $new_master eq "NULL" } continue
      if { $left + [$new_master getWidth] > $limit } break
      $inst swapMaster $new_master
      $inst setLocation $left $row
      set worst 0.0
      foreach pin [get_pins -of_objects $net] {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
      if { $worst <= $target } {
        incr grown
        break
      }
    }
  }
  puts "eco1: [llength $violators] slow pins, [dict size $drivers] drivers, $tried could grow, $grown grown in place to $target ns"
}

legalize

# data edges
grow_in_place $::env(ECO1_SLEW_TARGET)
legalize
route_edits
routed_parasitics
eco_summary grown
orfs_write_db $::env(RESULTS_DIR)/6_0_grown.odb

# The rest of the slow nets, and hold and setup, are repaired on the routed wires with the router's
# own command. Every cell placed so far stays where it is, so the repair only adds buffers.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(ECO1_REPAIR_TCL)
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
routed_parasitics
eco_summary repaired
orfs_write_db $::env(RESULTS_DIR)/6_0_repaired.odb

# antennas of the rerouted nets
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  repair_antennas $::env(ANTENNA_CELL)
  global_connect
  legalize
  route_edits
  incr rounds
}
routed_parasitics
eco_summary final

# Every cell that the ECO added carries its prefix, so the frozen check can tell them apart.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $released $name] && ![[$inst getMaster] isFiller] && ![string match eco1_* $name] } {
    $inst rename eco1_$name
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
