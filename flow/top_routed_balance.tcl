# trees balanced on the routed wires
# Global routing priced the top's long tree nets at up to twice their extracted capacitance, so
# after routing the top's own registers came about 0.5 ns ahead of the partitions' and hold failed
# at every partition input (top_route_7.rst). Each branch is measured here on the extracted wires,
# and an early one gets a chain of delay cells at its root, which is then routed.
source [file join [file dirname [info script]] top_clock_balance.tcl]
source [file join [file dirname [info script]] clock_room.tcl]

# the routed repair's extraction options, set in the scope that sources this file
set ::extraction $extraction

# The incremental routes of the steps below can leave faults in the crowded channel mouths, which
# stops the extraction, so such a route gets further detailed routing calls first. Each call goes on
# from the wires of the one before, but in one top run the faults at port 1's SRAM pin edges fell
# from 920 to 488, 90, 28, 20 and 17 in six calls, each call longer than the one before, while the
# first detailed routing of the same layout from its guides had ended clean in 4 minutes. After two
# calls the layout is therefore routed globally anew, with the global routing stage's layer settings,
# every signal wire is taken out, and the whole layout is routed again from the new guides, followed
# by up to two more calls.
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
  puts "balance: wires of $count nets taken out, routing the layout again from new guides"
  detailed_route
}
proc routed_parasitics { } {
  for { set attempt 1 } { [catch { extract_parasitics {*}$::extraction } message] } { incr attempt } {
    if { $attempt > 5 } {
      error $message
    }
    puts "balance: extraction stopped ($message), routing again"
    if { $attempt == 3 } {
      route_from_guides
    } else {
      detailed_route
    }
  }
  write_spef $::env(RESULTS_DIR)/balance.spef
  read_spef $::env(RESULTS_DIR)/balance.spef
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  expr { $total / [llength $pins] }
}

# The loads of a chain keep their routed wire while the cells go in, and the nets that a cell splits
# lose theirs until they are routed again. A chain's delay is therefore measured from its first
# cell's input to the loads, which holds no wire of the old net.
proc delay_chain { name loads location need } {
  set first ""
  set added 0.0
  set count 0
  while { $count < 16 && $need - $added > 0.02 } {
    set best ""
    foreach cell {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net]
      set input [expr { $first == "" ? [get_pins [get_full_name $buffer]/A] : $first }]
      set delay [expr { [mean_arrival $loads] - [get_property $input arrival_max_rise] }]
      unbalance $buffer
      if { $best == "" || abs($need - $delay) < abs($need - [lindex $best 1]) } {
        set best [list $cell $delay]
      }
    }
    if { abs($need - [lindex $best 1]) >= abs($need - $added) } {
      break
    }
    set buffer [insert_buffer -buffer_cell [lindex $best 0] -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net]
    place_on_free_sites [get_full_name $buffer]
    set_dont_touch $buffer
    if { $first == "" } {
      set first [get_pins [get_full_name $buffer]/A]
    }
    set added [lindex $best 1]
    incr count
  }
  return [list $count $added]
}

# Only the new cells may move, so that no routed cell loses its wires.
proc legalize_new_cells { {movable {}} } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![string match *_routed* [$inst getName]]
         && [lsearch -exact $movable $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# A resized cell that no longer fits where it stood is moved by the legalizer to the nearest free
# place, which in the top's full rows was up to 230 um off: a leaf buffer strengthened to buf_16 then
# drove its registers over a 170 um wire, and their clock slew was 224 ps against 150 at the typical
# corner (signoff_make_2.rst). Such a cell goes back to its place one drive step weaker, down to the
# drive it had, and is legalized again until it stands within one row of where it was.
proc settle_resized { original } {
  set block [ord::get_db_block]
  set reach [expr { 3.78 * [$block getDbUnitsPerMicron] }]
  for { set round 1 } { $round <= 4 } { incr round } {
    set moved {}
    dict for {name entry} $original {
      lassign $entry master x y
      set inst [$block findInst $name]
      lassign [$inst getLocation] now_x now_y
      if { abs($now_x - $x) + abs($now_y - $y) <= $reach } {
        continue
      }
      regexp {_(\d+)$} $master -> drive_before
      regexp {_(\d+)$} [[$inst getMaster] getName] -> drive_now
      set weaker [expr { max($drive_before, $drive_now / 2) }]
      regsub {_\d+$} $master _$weaker weaker_master
      puts [format "balance: %s moved %.1f um as %s, back to its place as %s" $name \
        [expr { (abs($now_x - $x) + abs($now_y - $y)) / double([$block getDbUnitsPerMicron]) }] \
        [[$inst getMaster] getName] $weaker_master]
      $inst swapMaster [[ord::get_db] findMaster $weaker_master]
      $inst setLocation $x $y
      lappend moved $inst
    }
    if { [llength $moved] == 0 } {
      return
    }
    legalize_new_cells $moved
  }
  dict for {name entry} $original {
    lassign $entry master x y
    lassign [[$block findInst $name] getLocation] now_x now_y
    if { abs($now_x - $x) + abs($now_y - $y) > $reach } {
      puts [format "balance: %s still %.1f um from its place" $name \
        [expr { (abs($now_x - $x) + abs($now_y - $y)) / double([$block getDbUnitsPerMicron]) }]]
    }
  }
}

set ::balance_parasitics {}
set block [ord::get_db_block]
set partition_library [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *fec_port_slow.lib]

# centre of the cells that a chain drives, where its cells stand so that the wire to them stays the old one
proc centre_of { pins } {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [location_of [[ord::get_db_block] findInst [get_full_name [$pin instance]]]] pin_x pin_y
    set x [expr { $x + $pin_x / [llength $pins] }]
    set y [expr { $y + $pin_y / [llength $pins] }]
  }
  list $x $y
}

# The tree step's delay cells behind the muxes come out first. They were sized on placement estimates,
# which once read the bare clk_sym trunk 0.35 ns later than the same database read afterwards, and
# since the routed balance only adds delay, every branch then followed the latest, and the registers
# came 0.3 ns later than the specification's arrival, with host_clk as far off (top_route_21.rst).
# The branches are measured bare on the routed wires and balanced from there.
proc take_out_cell { inst } {
  $inst setDoNotTouch 0
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if { $load != $inst } {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if { [$input getWire] != "NULL" } {
    odb::dbWire_destroy [$input getWire]
  }
}

global_route -start_incremental
set removed {}
foreach inst [$block getInsts] {
  if { [regexp {^(clk_(sym|half|qtr)_(trunk_balance|tree_delay)|host_clk_delay)\d+$} [$inst getName]] } {
    lappend removed $inst
  }
}
foreach inst $removed {
  take_out_cell $inst
}

# Bare, the mux drove its trunk root and the top's tree roots on one net, and the load made every
# branch 0.37 ns slower at the slow corner, which set the aim of the balance that followed. A strong
# buffer beside the mux, ahead of the top's tree roots, keeps that load off the mux and the trunk.
foreach clock {clk_sym clk_half} {
  set loads [tree_loads $clock]
  set mux [$block findInst [get_full_name [[mux_pin $clock X] instance]]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [location_of $mux] \
    -buffer_name ${clock}_tree_delay_routed -net_name ${clock}_tree_delay_routed_net
}
legalize_new_cells
global_route -end_incremental
detailed_route
puts "balance: [llength $removed] delay cells of the tree step taken out behind the muxes"

# The chain's delay is measured before its nets are routed, so later rounds mend what routing moved.
# The names keep the chains on the paths that mux_net and tree_loads follow.
routed_parasitics
for { set round 1 } { $round <= 4 } { incr round } {
  set arrivals [balance_arrivals]
  set aims [balance_aims $arrivals]
  puts "balance: round $round, routed arrivals $arrivals"

  # every chain is sized on the arrivals before any goes in
  set chains {}
  foreach clock {clk_sym clk_half clk_qtr} {
    set loads [mux_pin $clock A0]
    lappend chains [list ${clock}_mux_balance_routed $loads [centre_of $loads] \
      [expr { [dict get $aims input] - [dict get $arrivals input,$clock] }]]
    set loads [get_pins ${clock}_trunk_root/A]
    lappend chains [list ${clock}_trunk_balance_routed $loads [centre_of $loads] \
      [expr { [dict get $aims branch] - [dict get $arrivals trunk,$clock] }]]
  }
  foreach clock {clk_sym clk_half} {
    set loads [tree_loads $clock]
    lappend chains [list ${clock}_tree_delay_routed $loads [centre_of $loads] \
      [expr { [dict get $aims branch] - [dict get $arrivals tree,$clock] }]]
  }
  if { [tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 3 }]] < 0.05 } {
    break
  }

  global_route -start_incremental
  unset_dont_touch [get_cells *_trunk_root]
  foreach chain $chains {
    lassign $chain name loads location need
    lassign [delay_chain $name $loads $location $need] count added
    puts [format "balance: %s %.3f ns needed, %d cells for %.3f ns" $name $need $count $added]
  }
  set_dont_touch [get_cells *_trunk_root]
  legalize_new_cells
  global_route -end_incremental
  detailed_route
  routed_parasitics
}

# outlying leaves of the top's own trees
# The builder balances a gated branch against a free one only coarsely, and after routing the top's
# clk_half registers spread over 0.71 ns at the slow corner (top_route_12), over the 0.6 ns allowed.
# The buffers that serve only late registers are made stronger, and an early leaf gets a delay cell.
# A late leaf is strengthened with the buffers ahead of it up to its clock gate, shared or not: behind
# a gate whose registers lie far apart, the buffer ahead of the leaves drove 0.22 pF of wire, and a
# stronger leaf alone only loaded it more (top_route_21.rst).
proc sink_latency { pin } {
  get_property $pin arrival_max_rise
}

proc driver_of_pin { pin } {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  clock_driver $net
}

# the top's own registers of a clock, each with its arrival
proc clock_sinks { clock } {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name [$pin instance]]
    if { [get_property [$pin instance] is_macro] || [string match u_clock_reset.divider* $name]
         || [string match u_clock_reset.u_sym_sync.* $name] } {
      continue
    }
    lappend sinks [list $pin [sink_latency $pin]]
  }
  return $sinks
}

foreach clock {clk_sym clk_half} {
  set sinks [clock_sinks $clock]
  set mean [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks] }]

  # latest leaves: every buffer whose registers are all late is made stronger, from the leaf up
  set late {}
  set early {}
  foreach sink $sinks {
    lassign $sink pin latency
    set leaf [driver_of_pin $pin]
    if { $leaf == "" } {
      continue
    }
    if { $latency > $mean + 0.25 } {
      dict set late [[$leaf getInst] getName] 1
    } elseif { $latency < $mean - 0.25 } {
      dict lappend early [[$leaf getInst] getName] $pin
    }
  }
  set resized {}
  set original {}
  foreach name [dict keys $late] {
    set inst [$block findInst $name]
    for { set level 0 } { $level < 3 && $inst != "NULL" } { incr level } {
      set master [[$inst getMaster] getName]
      if { ![regexp {^sg13g2_buf_(1|2|4|8)$} $master -> drive] } {
        break
      }
      set stronger [dict get {1 4 2 8 4 16 8 16} $drive]
      if { ![dict exists $original [$inst getName]] } {
        dict set original [$inst getName] [list $master {*}[$inst getLocation]]
      }
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$stronger]
      lappend resized $inst
      set input [[$inst findITerm A] getNet]
      set driver [clock_driver $input]
      set inst [expr { $driver == "" ? "NULL" : [$driver getInst] }]
    }
  }

  # earliest leaves: a delay cell ahead of their registers
  global_route -start_incremental
  set delayed 0
  dict for {name pins} $early {
    set need [expr { $mean - 0.2 - [tcl::mathfunc::min {*}[lmap pin $pins { sink_latency $pin }]] }]
    lassign [delay_chain ${clock}_leaf_delay_routed $pins [centre_of $pins] $need] count added
    incr delayed $count
  }
  set resized [lsort -unique $resized]
  if { [llength $resized] } {
    global_connect
    foreach inst $resized {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  legalize_new_cells $resized
  settle_resized $original
  global_route -end_incremental
  detailed_route
  routed_parasitics
  puts [format "balance: %s mean %.3f ns, %d buffers over late registers made stronger, %d delay cells at early leaves" \
    $clock $mean [llength $resized] $delayed]

  # The leaves were measured before the buffers above them grew, so a stronger shared buffer makes
  # its other leaves early, and a late buffer taken back to its old drive keeps its registers late.
  # The leaves are measured again on the routed wires, and the early ones are delayed to within
  # 0.5 ns of the latest. (In one run of the 3140e1a layout with buffers taken back, clk_half's
  # registers spread over 0.651 ns at sign-off, the latest behind a net whose route to one buffer
  # came to 1.6 kohm; the rerun routed it at 0.34 kohm, spread 0.473 ns, and this step found nothing
  # early: the flow read the earliest at 3.498 ns where sign-off reads 3.464.)
  set sinks [clock_sinks $clock]
  set mean [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks] }]
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 1 }]]
  set aim [expr { max($mean - 0.2, $latest - 0.5) }]
  set early {}
  foreach sink $sinks {
    lassign $sink pin latency
    set leaf [driver_of_pin $pin]
    if { $leaf != "" && $latency < $aim - 0.05 } {
      dict lappend early [[$leaf getInst] getName] $pin
    }
  }
  global_route -start_incremental
  set delayed 0
  dict for {name pins} $early {
    set need [expr { $aim - [tcl::mathfunc::min {*}[lmap pin $pins { sink_latency $pin }]] }]
    lassign [delay_chain ${clock}_leaf_delay_routed $pins [centre_of $pins] $need] count added
    incr delayed $count
  }
  legalize_new_cells
  global_route -end_incremental
  detailed_route
  routed_parasitics
  puts [format "balance: %s again, mean %.3f ns, latest %.3f ns, %d delay cells at %d leaves below %.3f ns" \
    $clock $mean $latest $delayed [dict size $early] [expr { $aim - 0.05 }]]
}

# host_clk for the bridge, from the registers' new arrival
set bridge_tree 1.5
set ::balanced_clock clk_half
set host_driver [clock_driver [[$block findBTerm host_clk] getNet]]
set host_output [get_pins [[$host_driver getInst] getName]/X]
set host_aim [expr { [balanced_tree] - $bridge_tree }]
set host_bare [get_property $host_output arrival_max_rise]
set host_need [expr { $host_aim - $host_bare }]

# The chain is sized before its nets are routed, and once came out 0.17 ns longer routed than sized.
# A second pass takes the first chain out again and sizes one for the need less that error.
for { set pass 1 } { $pass <= 2 } { incr pass } {
  global_route -start_incremental
  lassign [delay_chain host_clk_delay_routed [list [get_pins [[$host_driver getInst] getName]/A]] \
    [location_of [$host_driver getInst]] $host_need] count added
  legalize_new_cells
  global_route -end_incremental
  detailed_route
  routed_parasitics
  set host_now [get_property $host_output arrival_max_rise]
  puts [format "balance: host_clk pass %d, %.3f ns needed, %d cells for %.3f ns, now at %.3f ns, aim %.3f ns" \
    $pass $host_need $count $added $host_now $host_aim]
  if { abs($host_now - $host_aim) < 0.05 || $pass == 2 } {
    break
  }
  set host_need [expr { $host_need - ($host_now - $host_aim) }]
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if { [string match host_clk_delay_routed* [$inst getName]] } {
      take_out_cell $inst
    }
  }
  global_route -end_incremental
  detailed_route
  routed_parasitics
}

foreach clock {clk_sym clk_half clk_qtr} {
  set ::balanced_clock $clock
  puts [format "balance: %s partition pins at %.3f ns, latency %.3f ns" $clock [balanced_pins] \
    [partition_tree_latency $partition_library $clock]]
}
foreach clock {clk_sym clk_half} {
  set ::balanced_clock $clock
  puts [format "balance: %s top registers at %.3f ns" $clock [balanced_tree]]
}

# drivers of the nets that cross the partition row
# No cell may stand in the channels between the partitions, so a net between the strip below them and
# the top's logic above them runs 1.5 mm or more with no repeater. The repairs size such a net's
# driver for the flow's extraction, which prices these wires lower than the sign-off's, and two of
# them ended 0.4 ns over the slew limit there. Their buffers and inverters are made strong here.
set micron [$block getDbUnitsPerMicron]
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fec_port" } {
    set box [$inst getBBox]
    set row_bottom [$box yMin]
    set row_top [$box yMax]
  }
}
set resized {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] } {
    continue
  }
  set driver ""
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    set y [[$iterm getBBox] yCenter]
    set low [expr { $low == "" ? $y : min($low, $y) }]
    set high [expr { $high == "" ? $y : max($high, $y) }]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || $low > $row_bottom || $high < $row_top } {
    continue
  }
  set master [[$driver getMaster] getName]
  if { [regexp {^sg13g2_(buf|inv)_(1|2)$} $master -> kind drive] } {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
    lappend resized $driver
  }
}
if { [llength $resized] } {
  global_connect
  global_route -start_incremental
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  legalize_new_cells $resized
  global_route -end_incremental
  detailed_route
  routed_parasitics
}
puts "balance: [llength $resized] drivers of nets across the partition row made strong"

# drivers of test control nets
# On the routed wires a driver that still gives too slow an edge is made stronger where it stands.
source [file join [file dirname [info script]] test_nets.tcl]
set strengthened {}
without_test_case {
  foreach name [slow_edge_drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set clocked 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clocked 1
      }
    }
    if { $clocked } {
      continue
    }
    if { [regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive] && $drive < 16 } {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[expr { $drive < 8 ? 8 : 16 }]]
      lappend strengthened $inst
    }
  }
}
if { [llength $strengthened] } {
  global_connect
  global_route -start_incremental
  foreach inst $strengthened {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  legalize_new_cells $strengthened
  global_route -end_incremental
  detailed_route
  routed_parasitics
}
puts "balance: [llength $strengthened] drivers of test control nets made strong"

# SRAM outputs with a long net
# The SRAM's read data pins may drive only 64 fF. A read net whose loads lie far from the pin, or whose
# routed load is over three quarters of that, takes a buffer at the pin, because the router's
# extraction gave such nets about 10% less than the sign-off's, which left one 13 fF over the limit.
set buffered 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set loads {}
    set reach 0
    foreach load [$net getITerms] {
      if { $load == $iterm } {
        continue
      }
      set load_box [$load getBBox]
      set reach [expr { max($reach, abs([$load_box xCenter] - [$box xCenter]) + abs([$load_box yCenter] - [$box yCenter])) }]
      lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    set load [expr { [sta::Net_capacitance [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] [sta::cmd_scene] max] * 1e15 }]
    if { [llength $loads] == 0 || ($reach < 120 * $micron && $load < 48) } {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr { [$box xCenter] / double($micron) }] [expr { [$box yCenter] / double($micron) }]] \
      -buffer_name sram_output_routed -net_name sram_output_routed_net
    incr buffered
  }
}
legalize_new_cells
global_route -end_incremental
detailed_route
routed_parasitics
puts "balance: $buffered SRAM outputs with a long net buffered at the pin"

# PHY receive delay cells
# The delay cell ahead of each PHY receive pin's port buffer gives the hold margin at the fast corner,
# but at the slow corner it took the receive paths to -0.24 ns of setup on the routed wires, timed
# one corner at a time as the sign-off times them, with +0.10 ns of hold left at the fast corner.
# This session times both corners at once, where the receive budgets count from the reference
# register's late arrival and the setup miss does not show. Every such cell therefore becomes an
# sg13g2_buf_2 where it stands, which keeps about a third of its delay.
set swapped {}
foreach inst [$block getInsts] {
  if { [string match receive_delay_* [$inst getName]] } {
    unset_dont_touch [get_cells [$inst getName]]
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
    set_dont_touch [get_cells [$inst getName]]
    lappend swapped $inst
  }
}
if { [llength $swapped] } {
  global_connect
  global_route -start_incremental
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  legalize_new_cells $swapped
  global_route -end_incremental
  detailed_route
  routed_parasitics
}
puts "balance: [llength $swapped] PHY receive delay cells swapped for a buffer"
