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
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 6.0 -pitch 60.48 -offset 15.0
  add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 10.0 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  define_pdn_grid -macro -name partition -cells $partitions -halo {1 1 1 1} -grid_over_boundary
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

  define_pdn_grid -macro -name sram -cells $memories -halo {2 2 2 2} -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 6.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
