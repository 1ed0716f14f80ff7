add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# blocks by kind
set partitions {}
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [string match RM_IHPSG13_* [$master getName]] } {
    lappend memories [$master getName]
  } else {
    lappend partitions [$master getName]
  }
}
set partitions [lsort -unique $partitions]
set memories [lsort -unique $memories]

if { [llength $partitions] == 0 } {
  # partition: rails, TopMetal1 straps as supply pins, Metal5 straps across the SRAMs
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 6.0 -pitch 60.48 -offset 15.0 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  define_pdn_grid -macro -name sram -cells $memories -halo {2 2 2 2} -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 6.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
} else {
  # top: rails, TopMetal1 and TopMetal2 straps, TopMetal2 joining the partitions' TopMetal1 pins
  # The supplies enter only at the ends of the TopMetal2 straps on the west and east edges, so those
  # straps carry every partition's current half the die's width and are made wide.
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr { [$core xMin] / double($micron) }]
  set core_y [expr { [$core yMin] / double($micron) }]
  set edges {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $partitions } {
      set box [$inst getBBox]
      lappend edges [list [expr { [$box xMin] / double($micron) }] [expr { [$box xMax] / double($micron) }] \
        [expr { [$box yMin] / double($micron) }]]
    }
  }
  set edges [lsort -real -index 0 $edges]

  # A TopMetal1 pair stands in the middle of every channel between two partitions, so the pitch is
  # the partitions' pitch over a whole number of straps near 60 um.
  set partition_pitch [expr { [lindex $edges 1 0] - [lindex $edges 0 0] }]
  set tm1_pitch [expr { round(100.0 * $partition_pitch / round($partition_pitch / 60.48)) / 100.0 }]
  set tm1_pair [expr { 3.2 + 6.0 + 3.2 }]
  set channel_centre [expr { ([lindex $edges 0 1] + [lindex $edges 1 0]) / 2 }]
  set tm1_offset [expr { fmod($channel_centre - $tm1_pair / 2 - $core_x, $tm1_pitch) }]

  # The rows under the partitions reach TopMetal1 only in the strip below them, so a narrow TopMetal2
  # pair runs inside that strip and the main straps start above it.
  set strip_top [expr { [lindex $edges 0 2] - 1.0 }]
  set strip_pair [expr { 4.0 + 2.0 + 4.0 }]
  set strip_offset [expr { ($strip_top - $core_y - $strip_pair) / 2 }]
  if { $strip_offset < 0.5 } {
    error "pdn: the strip below the partitions is [expr { $strip_top - $core_y }] um, too low for its straps"
  }
  set tm2_offset [expr { $strip_top - $core_y + 1.0 + 10.0 }]
  puts [format "pdn: TopMetal1 pitch %.2f offset %.2f, strip straps at %.2f, TopMetal2 from %.2f" \
    $tm1_pitch $tm1_offset [expr { $core_y + $strip_offset }] [expr { $core_y + $tm2_offset }]]

  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 6.0 -pitch $tm1_pitch -offset $tm1_offset
  add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 2.0 -pitch 1000.0 -offset $strip_offset \
    -number_of_straps 1 -extend_to_boundary
  add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset $tm2_offset \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  define_pdn_grid -macro -name partition -cells $partitions -halo {1 1 1 1} -grid_over_boundary
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

  # The buffer SRAMs' Metal5 pairs stand at twice the partition's pitch. At 16 um they took 37% of the
  # Metal5 tracks over the SRAMs, the only layer that crosses them, and the routes at the SRAMs' pin
  # edges stalled with shorts on Metal5 after the routed balance's incremental steps.
  define_pdn_grid -macro -name sram -cells $memories -halo {2 2 2 2} -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 32.0 -offset 6.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
