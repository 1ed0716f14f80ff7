# logic out of the partition band and the strip below it
# The global placement leaves some of the top's cells over the partitions, and legalization takes
# those over the lower half of the band, with the cells that the placement put in the strip itself,
# to the windows under the partitions' PHY pins. On the layout of runs/signoff_make_9.rst about 700
# of the top's cells stood there: the uplink registers of the configuration router, the per-port
# phase and reset registers, a clock gate and their logic, all of them joined to the north area
# 1.6 mm away. Their nets took strong repair buffers and clock buffers, which filled the four rows
# below u_port2's transmit pins, and the ECO's buffers for four partition outputs found no site within
# 190 um of their pins. The strip is meant for the PHY port buffers, their delay cells and the spare
# cells only.
#
# Every movable cell whose placed centre lies below the middle of the band, other than the PHY port
# buffers, is lifted to four rows above the band at its own x, so that legalization places it in the
# north area, as it does with the cells that the placement left over the upper half of the band. This
# runs ahead of the scan stitching, which orders the chains by location.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band_low ""
set band_high ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fec_port" } {
    continue
  }
  set box [$inst getBBox]
  set band_low [expr { $band_low eq "" ? [$box yMin] : min($band_low, [$box yMin]) }]
  set band_high [expr { $band_high eq "" ? [$box yMax] : max($band_high, [$box yMax]) }]
}
if { $band_low eq "" } {
  error "south clear: no partition in the block"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr { ($band_low + $band_high) / 2 }]
set lifted_y [expr { $band_high + 4 * $row_height }]
set lifted 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]
       || [$inst getPlacementStatus] eq "FIRM" } {
    continue
  }
  if { [[$inst getBBox] yCenter] >= $middle } {
    continue
  }
  # a PHY port buffer stays where the placement put it, under its pin
  set port_buffer 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [string match phy* [$bterm getName]] } {
        set port_buffer 1
      }
    }
  }
  if { $port_buffer } {
    incr kept
    continue
  }
  $inst setLocation [lindex [$inst getLocation] 0] $lifted_y
  incr lifted
}
puts "south clear: $lifted cells lifted from the lower band and the strip to [expr { $lifted_y / double($micron) }] um, $kept PHY port buffers kept"
