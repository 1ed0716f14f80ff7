# antenna diodes at the partitions
# The partition's abstract carries no antenna values, so a long top wire into one of its inputs, or
# from one of its outputs to a gate, could break the rule in the merged GDS unseen. A diode goes
# beside each partition input pin and beside each gate that a partition output drives.
set block [ord::get_db_block]
set diodes 0
proc place_diode { name net x y } {
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(ANTENNA_CELL)] $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fec_port" } {
    continue
  }
  set partition [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set box [$iterm getBBox]
    if { [$iterm isInputSignal] } {
      place_diode "${partition}_input_diode_$diodes" $net [$box xCenter] [expr { [$box yMax] + 2000 }]
      incr diodes
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [$load getInst] != $inst && ![[[$load getInst] getMaster] isBlock] } {
        lassign [[$load getInst] getLocation] x y
        place_diode "${partition}_load_diode_$diodes" $net $x $y
        incr diodes
      }
    }
  }
}
puts "route: $diodes antenna diodes at the partition pins"

# a buffer at each output that a partition drives directly
# The partitions' scan outputs reach the top's ports with no cell between, and the port check counts
# the partition's pin as logic. The buffer stands at the partition pin and drives the long wire.
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  if { ![[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inner [odb::dbNet_create $block "${name}_inner"]
  $driver disconnect
  $driver connect $inner
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  set box [$driver getBBox]
  $buffer setLocation [$box xCenter] [expr { [$box yMax] + 2000 }]
  $buffer setPlacementStatus PLACED
  incr buffers
}
puts "route: $buffers outputs that a partition drives get a buffer"

source [file join [file dirname [info script]] route_prepare.tcl]

# clock route rule
# A rerun of the release 1.0 clock steps routed one gated clk_half net through a 1.6 kohm detour and
# read 0.651 ns of skew, where the released layout read 0.473 ns. Every clock net above the leaves,
# the trunks to the partitions included, is routed at twice the spacing, which keeps its neighbours'
# coupling off the tree. Twice the width as well overflowed the port buffer channels on every net
# above the leaves and left 3,848 faults after detailed routing, and on the trunks alone it made the
# partitions' pins about 0.7 ns later than release 1.0's, since the trunk buffers drive the wider wire's
# larger capacitance. The leaf nets keep the default rule, since they are short and many.
create_ndr -name clock_spaced -spacing {Metal2:Metal5 *2}
set spaced 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set leaf 1
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    set master [[$load getInst] getMaster]
    set sink [expr { ([$master isSequential] && ![regexp {lgcp} [$master getName]])
                     || ([$master isBlock] && [$master getName] ne "fec_port") }]
    if { !$sink } {
      set leaf 0
    }
  }
  if { !$leaf } {
    assign_ndr -ndr clock_spaced -net [$net getName]
    incr spaced
  }
}
puts "route: $spaced clock nets above the leaves on the clock route rule"
