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
  set diode [odb::dbInst_create $block $diode_master "input_diode_[string map {[ _ ] {}} [$bterm getName]]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "route: $diodes antenna diodes at the inputs"

# a buffer at each port that meets logic
# A scan chain ends on a register whose output also feeds its own logic, and one begins on a register
# whose scan input may have no buffer in front of it. Each such port gets a buffer of its own, which
# the repairs must keep. An output's register and loads move to a new net, and the port keeps its net.
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set direction [$bterm getIoType]
  set moving {}
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if { $direction == "OUTPUT" } {
      lappend moving $iterm
    } elseif { $direction == "INPUT" && $cell != $::env(ANTENNA_CELL) } {
      lappend moving $iterm
    }
  }
  if { $direction == "OUTPUT" && [llength $moving] < 2 } {
    continue
  }
  if { $direction == "INPUT" } {
    set logic 0
    foreach iterm $moving {
      if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]] } {
        incr logic
      }
    }
    if { $logic == 0 } {
      continue
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inner [odb::dbNet_create $block "${name}_inner"]
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  if { $direction == "OUTPUT" } {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax] - 2 * $row_height) }]
  set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax] - $row_height) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffers
}
puts "route: $buffers ports that meet logic get a buffer"
global_connect
detailed_placement
check_placement -verbose
