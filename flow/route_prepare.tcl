source $::env(FASTROUTE_TCL)

# antenna diodes at the inputs
# The top sees this partition through its abstract, which carries no antenna values, so a long top
# wire into an input could break the rule in the merged GDS unseen. A diode beside each input pin
# covers it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr { int(3.78 * $micron) }]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax] - 2 * $row_height) }]
  set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax] - $row_height) }]
  set diode [odb::dbInst_create $block $diode_master "input_diode_[$bterm getName]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "route: $diodes antenna diodes at the inputs"
global_connect
detailed_placement
check_placement -verbose
