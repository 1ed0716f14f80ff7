# The routed repair of the flow times both corners in one session on the router's own extraction,
# which reads about 10% less capacitance at the slow corner than the sign-off's, and it saw +0.037 ns
# of setup where the sign-off found -0.195 ns. This stage reads the routed top with the sign-off's
# extraction of it, scaled to each corner and read per corner, so that its timing is the sign-off's on
# every net that keeps its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_room.tcl]
source [file join $flow_dir test_nets.tcl]
set ::clock_tree_built 1
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set views $::env(FINAL_ECO_VIEWS)

# scenes: the functional ones that the flow defines for its corners, and the same corners in shift
proc scene_name { mode corner } {
  expr { $mode eq "func" ? $corner : "shift_$corner" }
}
proc read_constraints { } {
  set_mode shift
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
  read_sdc -mode func $::env(FLOW_FUNC_SDC)
  set_propagated_clock [all_clocks]
}
read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func
foreach corner $::env(CORNERS) {
  foreach mode {func shift} {
    read_spef -corner [scene_name $mode $corner] $views/fec_top.$corner.spef
  }
}
read_constraints

proc eco_summary { label } {
  foreach mode {func shift} {
    foreach corner $::env(CORNERS) {
      set scene [scene_name $mode $corner]
      puts [format "eco: %s %s setup %.3f hold %.3f" $label $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
}
eco_summary before

# the layout as it stands, to find afterwards the nets whose pins were changed or moved
proc net_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures]
set held_places {}
foreach inst [$block getInsts] {
  dict set held_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# 1. PHY receive pins
set reference {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set table [open $views/timing/${mode}_$corner.csv]
    gets $table
    while { [gets $table line] >= 0 } {
      lassign [split $line ,] port row_mode row_corner setup hold
      dict set reference $port $mode $corner [list $setup $hold]
    }
    close $table
  }
}
proc port_slack { port kind scene } {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $kind -scenes $scene]
  if { [llength $paths] == 0 } {
    error "eco: no $kind path from $port in scene $scene"
  }
  get_property [lindex $paths 0] slack
}
# the pin's setup at the slow corner and hold at the fast one in both modes, each moved by the offset
# between this session and the one-corner session of the same mode and corner
proc receive_slacks { port offsets } {
  set setup ""
  set hold ""
  foreach mode {func shift} {
    set s [expr { [port_slack $port max [scene_name $mode slow]] + [dict get $offsets $mode setup] }]
    set h [expr { [port_slack $port min [scene_name $mode fast]] + [dict get $offsets $mode hold] }]
    set setup [expr { $setup eq "" ? $s : min($setup, $s) }]
    set hold [expr { $hold eq "" ? $h : min($hold, $h) }]
  }
  list $setup $hold
}
proc single_load { iterm } {
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isInputSignal] } {
      lappend loads $other
    }
  }
  if { [llength $loads] != 1 } {
    return ""
  }
  lindex $loads 0
}
# the receive cells are dont_touch, so that no later repair takes them out or resizes them
proc set_master { inst master } {
  set cell [get_cells [$inst getName]]
  unset_dont_touch $cell
  $inst swapMaster [[ord::get_db] findMaster $master]
  set_dont_touch $cell
}

set ::receive_cells {}
set receive_report {}
foreach port [get_ports {phy*_rx_symbol[*] phy*_rx_erasure phy*_rx_frame}] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set delay_cell ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match receive_delay_* [[$iterm getInst] getName]] } {
      set delay_cell [$iterm getInst]
    }
  }
  if { $delay_cell eq "" } {
    error "eco: $name has no receive delay cell"
  }
  set port_buffer ""
  foreach iterm [$delay_cell getITerms] {
    if { [$iterm isOutputSignal] } {
      set load [single_load $iterm]
      if { $load ne "" } {
        set port_buffer [$load getInst]
      }
    }
  }
  if { $port_buffer eq "" || ![regexp {^sg13g2_buf_\d+$} [[$port_buffer getMaster] getName]] } {
    error "eco: $name has no single port buffer behind its delay cell"
  }
  set offsets {}
  foreach mode {func shift} {
    dict set offsets $mode setup [expr { [lindex [dict get $reference $name $mode slow] 0] - [port_slack $name max [scene_name $mode slow]] }]
    dict set offsets $mode hold [expr { [lindex [dict get $reference $name $mode fast] 1] - [port_slack $name min [scene_name $mode fast]] }]
  }
  lassign [receive_slacks $name $offsets] setup_was hold_was
  set was "[[$delay_cell getMaster] getName] [[$port_buffer getMaster] getName]"
  set_master $port_buffer sg13g2_buf_4
  set best ""
  foreach candidate {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1} {
    set_master $delay_cell $candidate
    lassign [receive_slacks $name $offsets] setup hold
    # hold keeps 0.06 ns over the fast corner's figure, the rest goes to setup
    set score [expr { min($setup, $hold - 0.06) }]
    if { $best eq "" || $score > [lindex $best 0] } {
      set best [list $score $candidate $setup $hold]
    }
  }
  lassign $best score candidate setup hold
  set_master $delay_cell $candidate
  place_on_free_sites [$delay_cell getName]
  place_on_free_sites [$port_buffer getName]
  lappend ::receive_cells $delay_cell $port_buffer
  lappend receive_report [format "%s %s -> %s sg13g2_buf_4: setup %.3f -> %.3f, hold %.3f -> %.3f" \
    $name $was $candidate $setup_was $setup $hold_was $hold]
}
foreach line $receive_report {
  puts "eco: receive $line"
}

# Only the new and resized cells may move, so that no routed cell loses its wires. A resized cell that
# the legalizer moves more than 20 um goes back to its old cell at the nearest free sites to its place,
# since in full rows such a move was seen to reach 200 um; a clock cell may move one row at most.
proc legalize_changed { held_places } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  for { set round 1 } { $round <= 3 } { incr round } {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      if { ![dict exists $held_places $name] || [lindex [dict get $held_places $name] 0] ne [[$inst getMaster] getName] } {
        place_on_free_sites $name
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if { [catch { check_placement -verbose } message] } {
      puts "eco: placement check after legalization: $message"
    }
    set undone 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![dict exists $held_places $name] } {
        continue
      }
      lassign [dict get $held_places $name] master x y orient
      lassign [$inst getLocation] now_x now_y
      set reach [expr { ([is_clock_cell $inst] ? 3.78 : 20.0) * $micron }]
      if { $master eq [[$inst getMaster] getName] || abs($now_x - $x) + abs($now_y - $y) <= $reach } {
        continue
      }
      if { [lsearch -exact $::receive_cells $inst] >= 0 } {
        puts [format "eco: %s moved %.1f um as %s, kept for the receive budget" $name \
          [expr { (abs($now_x - $x) + abs($now_y - $y)) / double($micron) }] [[$inst getMaster] getName]]
        continue
      }
      puts [format "eco: %s moved %.1f um as %s, back to %s" $name \
        [expr { (abs($now_x - $x) + abs($now_y - $y)) / double($micron) }] [[$inst getMaster] getName] $master]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setDoNotTouch $kept
      place_on_free_sites $name
      incr undone
    }
    puts "eco: legalization round $round, $undone resized cells back to their place and cell"
    if { $undone == 0 } {
      return
    }
  }
}
proc is_clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}
legalize_changed $held_places
eco_summary receive

# late branches of the top's own trees
# The routed balance strengthens a late leaf, but stops at a leaf that is already an sg13g2_buf_16, so
# the reset registers behind one clock gate stayed 0.4 ns after the earliest clk_sym registers, driven
# over 0.3 pF of wire by the buffer ahead of their leaves (flat clk_sym skew 0.614 ns). Every buffer
# whose registers are all late is made one step stronger, whether it drives them, other buffers or a
# clock gate.
proc clock_registers { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![regexp {lgcp} [$master getName]] } {
      lappend registers $iterm
    } elseif { [regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]] || [regexp {lgcp} [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend registers {*}[clock_registers [$output getNet]]
        }
      }
    }
  }
  return $registers
}
# Up to commit b5010f2 only clk_sym's branches changed: strengthening 32 of clk_half's in the port
# buffers took their parents' nets, on the clock rule's double spacing, through the crowded Metal5
# above the SRAMs again, and the route kept 15 shorts there. With the top's logic lifted out of the
# strip under the partitions, the flat clock report read clk_half 0.630 ns of skew at the slow corner:
# all 64 registers over 3.99 ns were head registers of g_buffer[2] behind one clock gate, whose two
# sg13g2_buf_8 stages drive 1,085 and 909 um of wire, and every register behind that gate came
# 0.23 ns or more after the clock's mean. clk_half's branches now take the same rule.
set strengthened {}
foreach clock {clk_sym clk_half} {
  set arrivals {}
  set arrival_of {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name [$pin instance]]
    if { [get_property [$pin instance] is_macro] || [string match u_clock_reset.divider* $name]
         || [string match u_clock_reset.u_sym_sync.* $name] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    dict set arrival_of [string map {\\ {}} [get_full_name $pin]] $arrival
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set late_limit [expr { $mean + $::env(FINAL_ECO_LATE_LEAF) }]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^sg13g2_buf_(1|2|4|8)$} [[$driver getMaster] getName] -> drive] } {
      continue
    }
    set registers [clock_registers $net]
    if { [llength $registers] == 0 } {
      continue
    }
    set all_late 1
    set latest 0.0
    foreach register $registers {
      set name [string map {\\ {}} "[[$register getInst] getName]/[[$register getMTerm] getName]"]
      if { ![dict exists $arrival_of $name] } {
        set all_late 0
        break
      }
      set arrival [dict get $arrival_of $name]
      set latest [expr { max($latest, $arrival) }]
      if { $arrival <= $late_limit } {
        set all_late 0
        break
      }
    }
    if { !$all_late || [lsearch -exact $strengthened $driver] >= 0 } {
      continue
    }
    set stronger sg13g2_buf_[dict get {1 4 2 8 4 16 8 16} $drive]
    puts [format "eco: %s %s drives %d %s registers all after %.3f ns, the latest at %.3f ns, made %s" \
      [$driver getName] [[$driver getMaster] getName] [llength $registers] $clock $late_limit $latest $stronger]
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster $stronger]
    $driver setDoNotTouch $kept
    lappend strengthened $driver
  }
}
legalize_changed $held_places
puts "eco: [llength $strengthened] clock buffers of late branches made stronger"

# partition outputs over their load budget
# The partition is timed with set_load on its outputs. A pin whose net adds more than that to the pin's
# own capacitance gets a buffer beside it, which takes the rest of the net.
set budget [expr { $::env(FINAL_ECO_PARTITION_LOAD) * 1e-12 }]
set scene [sta::cmd_scene]
set buffered_outputs 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fec_port"] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  set added [expr { [sta::Net_capacitance $net $scene max] - [[$pin liberty_port] capacitance $scene max] }]
  if { $added <= $budget } {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set box [$iterm getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr { [$box xCenter] / double($micron) }] [expr { [$box yCenter] / double($micron) }]] \
    -buffer_name partition_output_eco -net_name partition_output_eco_net
  puts [format "eco: %s adds %.1f fF to its pin, buffered" [get_full_name $pin] [expr { $added * 1e15 }]]
  incr buffered_outputs
}
legalize_changed $held_places
puts "eco: $buffered_outputs partition outputs buffered"

# nets across the partition band
# Between the partitions the band has channels of a few sites with rows but no cells, and east of the
# last partition no rows at all, so a net from the south strip to the north runs 1.6 mm without a
# buffer, and the repairs find no place for one. Such a net whose edge is over the aim gets a strong
# buffer in the channel nearest its course, midway up the band, where the channel lies within 200 um of
# it, and its wires are routed at twice the width. Otherwise, over the limit itself, it is only routed
# at twice the width: at twice the spacing as well, 14 such nets crowded the north area and the route
# kept faults there.
set band ""
set partition_boxes [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] eq "fec_port" ? [$inst getBBox] : [continue] } }]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set holds 1
  foreach partition $partition_boxes {
    if { [$partition xMin] < [$box xMin] || [$partition xMax] > [$box xMax]
         || [$partition yMin] < [$box yMin] || [$partition yMax] > [$box yMax] } {
      set holds 0
    }
  }
  if { $holds } {
    set band $blockage
  }
}
if { $band eq "" } {
  error "eco: no blockage holds the partitions"
}
set band_low [[$band getBBox] yMin]
set band_high [[$band getBBox] yMax]
set partition_edges [lsort -integer -index 0 [lmap box $partition_boxes { list [$box xMin] [$box xMax] }]]
set channels {}
foreach left [lrange $partition_edges 0 end-1] right [lrange $partition_edges 1 end] {
  if { [lindex $right 0] > [lindex $left 1] } {
    lappend channels [list [lindex $left 1] [lindex $right 0]]
  }
}
if { ![regexp -line {^set_max_transition\s+([0-9.]+)} [exec cat $::env(FLOW_FUNC_SDC)] -> edge_limit] } {
  error "eco: no set_max_transition in $::env(FLOW_FUNC_SDC)"
}
set edge_aim [expr { $edge_limit * (1 - $::env(FINAL_ECO_SLEW_MARGIN) / 100.0) }]

# the timer's pin of a database pin; the database escapes brackets, the timer's patterns take them
# escaped once
proc sta_pin { iterm } {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_pins [string map {[ \\[ ] \\]} $name]
}
proc inst_y { inst } {
  expr { [[$inst getBBox] yCenter] }
}
proc channel_slot { channel mid_y width } {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1] } {
      lappend rows [list [expr { abs([$box yMin] - $mid_y) }] $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr { [$box xMin] + (([$box dx] - $width) / 2 / $site) * $site }]
    set taken 0
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if { [$other xMin] < $x + $width && [$other xMax] > $x && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] } {
        set taken 1
        break
      }
    }
    if { !$taken } {
      return [list $x [$box yMin] [$row getOrient]]
    }
  }
  return ""
}

create_ndr -name band_wide -width {Metal2:Metal5 *2}
set wide_nets {}
set repeaters 0
set mid_y [expr { ($band_low + $band_high) / 2 }]
without_test_case {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || [[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    set driver_y [inst_y [$driver getInst]]
    set far {}
    set worst 0.0
    foreach load $loads {
      set y [inst_y [$load getInst]]
      if { ($driver_y > $band_high && $y < $band_low) || ($driver_y < $band_low && $y > $band_high) } {
        lappend far $load
        set worst [expr { max($worst, [get_property [sta_pin $load] slew_max]) }]
      }
    }
    if { [llength $far] == 0 || $worst <= $edge_aim } {
      continue
    }
    set course [expr { ([[[$driver getInst] getBBox] xCenter] + [[[[lindex $far 0] getInst] getBBox] xCenter]) / 2 }]
    set nearest ""
    foreach channel $channels {
      set distance [expr { abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $course) }]
      if { $distance < 200 * $micron && ($nearest eq "" || $distance < [lindex $nearest 0]) } {
        set nearest [list $distance $channel]
      }
    }
    set name [$net getName]
    set slot ""
    if { $nearest ne "" } {
      set slot [channel_slot [lindex $nearest 1] $mid_y [[[ord::get_db] findMaster sg13g2_buf_8] getWidth]]
    }
    if { $slot ne "" } {
      lassign $slot x y orient
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $far { sta_pin $load }] \
        -location [list [expr { $x / double($micron) }] [expr { $y / double($micron) }]] \
        -buffer_name band_repeater -net_name band_repeater_net]
      set inst [$block findInst [get_full_name $buffer]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set_dont_touch $buffer
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          lappend wide_nets [$iterm getNet]
        }
      }
      incr repeaters
      puts [format "eco: %s %.3f ns across the band, a buffer in the channel at %.1f %.1f um" $name $worst \
        [expr { $x / double($micron) }] [expr { $y / double($micron) }]]
    } elseif { $worst > $edge_limit } {
      lappend wide_nets $net
      puts [format "eco: %s %.3f ns across the band, no channel within reach, wide wires" $name $worst]
    }
  }
}
foreach net [lsort -unique $wide_nets] {
  assign_ndr -ndr band_wide -net [$net getName]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $repeaters band repeaters, [llength [lsort -unique $wide_nets]] nets on wide wires"

# 2. edges and loads, setup, then hold where it misses
# The scan enable and mode nets are constant under the functional case analysis, where the timer gives
# them no edge, but the sign-off limits their edges as well.
without_test_case {
  repair_design -slew_margin $::env(FINAL_ECO_SLEW_MARGIN) -cap_margin $::env(FINAL_ECO_CAP_MARGIN)
}
legalize_changed $held_places
eco_summary design
report_checks -path_delay max -group_path_count 2 -scenes slow -fields {slew cap fanout} -digits 3
# The router's own settings for this repair, if the flow names any.
if { [info exists ::env(FINAL_ECO_TOOL_TCL)] && $::env(FINAL_ECO_TOOL_TCL) ne "" } {
  source $::env(FINAL_ECO_TOOL_TCL)
}
# A cell that legalization sends back undoes part of a repair, so the repair runs again, twice at most.
# The second round runs only on a miss, since a round that changes nothing still took the wires of 331
# nets off.
for { set round 1 } { $round <= 2 } { incr round } {
  set worst [worst_slack -max -scene slow]
  if { $worst >= $::env(FINAL_ECO_SETUP_MARGIN) || ($round > 1 && $worst >= 0) } {
    break
  }
  repair_timing -setup -setup_margin $::env(FINAL_ECO_SETUP_MARGIN) -skip_pin_swap
  legalize_changed $held_places
  eco_summary "setup $round"
}
report_checks -path_delay max -group_path_count 2 -scenes slow -fields {slew cap fanout} -digits 3
# The router's hold repair was seen to put in 193 buffers where it found no end under the margin, so
# it runs only where an end misses.
set hold_worst [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} { worst_slack -min -scene $scene }]]
if { $hold_worst < $::env(FINAL_ECO_HOLD_MARGIN) } {
  repair_timing -hold -hold_margin $::env(FINAL_ECO_HOLD_MARGIN)
  legalize_changed $held_places
  eco_summary hold
} else {
  puts [format "eco: hold %.3f ns at worst, no hold repair" $hold_worst]
}

# cells moved or changed
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $held_places $name] } {
    incr added
    continue
  }
  lassign [dict get $held_places $name] master x y
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  }
  lassign [$inst getLocation] now_x now_y
  if { $now_x != $x || $now_y != $y } {
    incr moved
    set distance [expr { (abs($now_x - $x) + abs($now_y - $y)) / double($micron) }]
    if { $distance > 10 } {
      puts [format "eco: %s moved %.1f um" $name $distance]
    }
  }
}
puts "eco: $added cells added, $resized resized, $moved moved"

# 3. the blockages between the pin windows go, so that the fill closes every gap
# The pin windows were closed by blockages down to a site wide between two windows, which left n-well
# gaps under three sites that no fill could close (NW.b). The rows between the windows are then rows
# of the standard-cell area like any other, so spare groups are added where a point of the rows lies
# too far from one, the trunk row among them. The strips north and south of the band and the keep-outs
# at the SRAMs stay closed: spare groups placed there took the tracks of the wires from the partitions'
# and SRAMs' pins, and the route kept 28 faults where they stood.
set blockages 0
set window_top [expr { $band_high + 20 * $micron }]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { $blockage ne $band && [$box yMin] >= $band_high && [$box yMax] <= $window_top } {
    odb::dbBlockage_destroy $blockage
    incr blockages
  }
}
# The band stays closed to placement, but soft, since the band repeaters stand in it.
$band setSoft
puts "eco: $blockages placement blockages taken out ahead of the fill"
source [file join $flow_dir spare_cover.tcl]
spare_cover $::env(FINAL_ECO_SPARE_REACH) $::env(RESULTS_DIR)

# routes of the nets whose pins were changed or moved
set after [net_signatures]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# A detailed route can end with a few faults left, so the route is checked and taken on, three more
# calls at most, then a route of the whole layout from new guides (below). Faults that remain are left
# to the sign-off's DRC, which then fails.
proc route_faults { } {
  set report $::env(RESULTS_DIR)/6_0_eco_drc.rpt
  file delete $report
  drt::check_drc -output_file $report
  if { ![file exists $report] } {
    error "eco: the route check wrote no report"
  }
  set stream [open $report]
  set faults [regexp -all -line {^\s*bbox\s*=} [read $stream]]
  close $stream
  return $faults
}
proc fault_boxes { } {
  set stream [open $::env(RESULTS_DIR)/6_0_eco_drc.rpt]
  set boxes [regexp -all -inline -line {^\s*bbox\s*=\s*\(([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(([-0-9.]+),\s*([-0-9.]+)\)} [read $stream]]
  close $stream
  lmap {match x0 y0 x1 y1} $boxes { list $x0 $y0 $x1 $y1 }
}
# A fault that the router cannot mend lay at a pin hemmed in by its neighbours, each time beside a
# cell that this stage had placed or moved. Such cells go to other free sites, and their nets are
# routed again.
proc move_cells_at_faults { held_places } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set margin [expr { 2 * $micron }]
  set cells {}
  foreach box [fault_boxes] {
    lassign [lmap value $box { expr { round($value * $micron) } }] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      set outline [$inst getBBox]
      if { [$outline xMax] < $x0 - $margin || [$outline xMin] > $x1 + $margin
           || [$outline yMax] < $y0 - $margin || [$outline yMin] > $y1 + $margin } {
        continue
      }
      set name [$inst getName]
      if { [dict exists $held_places $name] && [lrange [dict get $held_places $name] 0 3]
           eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
        continue
      }
      if { [lsearch -exact $cells $inst] < 0 } {
        lappend cells $inst
      }
    }
  }
  if { [llength $cells] == 0 } {
    return 0
  }
  global_route -start_incremental
  foreach inst $cells {
    set outline [$inst getBBox]
    set held [odb::dbBlockage_create $block [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    place_on_free_sites [$inst getName]
    odb::dbBlockage_destroy $held
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [$inst getName] beside a route fault, moved to free sites"
  }
  global_route -end_incremental
  return [llength $cells]
}
# Where faults remain after those calls, the layout is routed globally anew with the global routing
# stage's layer settings, every signal wire is taken out and the whole layout is routed again, with
# two more calls after it: in the routed balance of one top run, incremental calls at port 1's SRAM
# pin edges stalled at 17 faults, where the first detailed routing of the layout had ended clean.
proc route_from_guides { } {
  if { [info exists ::env(FASTROUTE_TCL)] } {
    source $::env(FASTROUTE_TCL)
  }
  global_route -congestion_iterations 30
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets taken out, routing the layout again from new guides"
  detailed_route
}
proc route_until_clean { held_places } {
  detailed_route
  for { set attempt 1 } { [set faults [route_faults]] > 0 && $attempt <= 3 } { incr attempt } {
    puts "eco: $faults route faults left, routing again"
    if { [move_cells_at_faults $held_places] == 0 } {
      puts "eco: no cell of this stage beside the faults"
    }
    detailed_route
  }
  if { $faults > 0 } {
    puts "eco: $faults route faults left after incremental calls"
    route_from_guides
    for { set attempt 1 } { [set faults [route_faults]] > 0 && $attempt <= 2 } { incr attempt } {
      puts "eco: $faults route faults left, routing again"
      detailed_route
    }
  }
  puts "eco: $faults route faults after the last call"
}
route_until_clean $held_places

# edges on the routed wires
# The routes of the nets that this stage touched are longer than its estimates where they pass the
# crowded gcells at the SRAMs, and two nets ended 4 and 7 ps over 0.6 ns at the sign-off. The routed
# top is extracted, scaled to the slow corner as the sign-off scales it, and every driver of an edge
# within 2% of the limit is made one step stronger where it stands, and routed again. The router's
# extraction reads about 2% more capacitance than the sign-off's.
set spef $::env(RESULTS_DIR)/6_0_eco_routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef.spef
exec python3 [file join $flow_dir handoff_scale_spef.py] --factor $::env(FINAL_ECO_SLOW_CAPACITANCE) $spef.spef $spef.slow.spef
foreach scene {slow shift_slow} {
  read_spef -corner $scene $spef.slow.spef
}
set_max_transition [expr { $edge_limit * (1 - $::env(FINAL_ECO_ROUTED_SLEW_MARGIN) / 100.0) }] [current_design]
without_test_case {
  set slow_drivers [slow_edge_drivers]
}
set stronger_drivers {}
foreach name [lsort -unique $slow_drivers] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"
       || ![regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} [[$inst getMaster] getName] -> kind drive] } {
    puts "eco: $name drives an edge over the aim and stays as it is"
    continue
  }
  lappend stronger_drivers $inst
}
if { [llength $stronger_drivers] } {
  global_route -start_incremental
  foreach inst $stronger_drivers {
    regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[expr { 2 * $drive }]]
    place_on_free_sites [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [$inst getName] made [[$inst getMaster] getName] for an edge over the aim on the routed wires"
  }
  global_route -end_incremental
  route_until_clean $held_places
}
puts "eco: [llength $stronger_drivers] drivers of edges over the aim made stronger on the routed wires"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
