# drivers of test control nets on the routed partition
# scan_mode and scan_en are held by case analysis in both modes, so no repair sees an edge on the nets
# behind them, where the sign-off measures the edges all the same: an sg13g2_inv_1 on 500 um of scan
# enable wire gave 0.6085 ns against the 0.6 ns limit while the router's extraction showed no pin over.
# A driver whose edge is over the limit less the margin once the case analysis is lifted, and that is
# not over it with the case analysis in place, is made stronger where it stands.
source [file join [file dirname [info script]] test_nets.tcl]
set block [ord::get_db_block]
if { ![regexp -line {^set_max_transition\s+([0-9.]+)} [exec cat $::env(FLOW_FUNC_SDC)] -> edge_limit] } {
  error "eco: no set_max_transition in $::env(FLOW_FUNC_SDC)"
}
set_mode func
set_max_transition [expr { $edge_limit * (1 - $::env(TEST_NET_SLEW_MARGIN) / 100.0) }] [current_design]
set held_drivers [slow_edge_drivers]
without_test_case {
  set test_drivers [slow_edge_drivers]
}

set strengthened {}
foreach name $test_drivers {
  if { [lsearch -exact $held_drivers $name] >= 0 } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive] && $drive < 8 } {
    puts "eco: test net driver $name $master made sg13g2_${kind}_8"
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
    lappend strengthened $inst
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
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $strengthened $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route
}
puts "eco: [llength $strengthened] drivers of test control nets made strong"
