# test control nets
# scan_mode and scan_en are held by case analysis in both modes, so the repairs see no edge on the nets
# that they drive, where the sign-off measures the edges all the same: an sg13g2_inv_1 drove 310 fF at
# 2.2 ns against the 0.6 ns limit. Those nets are repaired with the case analysis lifted in the
# functional mode.
proc without_test_case { script } {
  set_mode func
  unset_case_analysis [get_ports {scan_mode scan_en}]
  uplevel 1 $script
  set_mode func
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# drivers whose edge is over the limit once the case analysis is lifted
proc slow_edge_drivers { } {
  set report [file join $::env(RESULTS_DIR) slow_edges.rpt]
  report_check_types -max_slew -violators > $report
  set drivers {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { ![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  close $stream
  return [lsort -unique $drivers]
}
