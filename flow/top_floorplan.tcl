source [file join [file dirname [info script]] scan_replace.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# clock root cells
# The divider, the matched clk_sym delay, the root synchronizer and the three clock muxes are fixed
# in the rows under the clock pins, so that every tree starts at the same place beside the pins.
set port_net [[$block findBTerm clk_sym] getNet]
set root_cells {}
foreach iterm [$port_net getITerms] {
  lappend root_cells [$iterm getInst]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fec_port" } {
    continue
  }
  foreach pin {clk_sym clk_half clk_qtr} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set mux [$iterm getInst]
        lappend root_cells $mux
        set net [[$mux findITerm A0] getNet]
        while { $net != "NULL" } {
          set driver ""
          foreach candidate [$net getITerms] {
            if { [$candidate isOutputSignal] } {
              set driver [$candidate getInst]
            }
          }
          if { $driver == "" } {
            break
          }
          lappend root_cells $driver
          if { ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
            break
          }
          set net [[$driver findITerm A] getNet]
        }
      }
    }
  }
}
set root_cells [lsort -unique $root_cells]

# The pins are placed here ahead of the flow, which places them only after this hook.
source $::env(IO_CONSTRAINTS)
set pin_box [[lindex [[$block findBTerm clk_sym] getBPins] 0] getBBox]
set core [$block getCoreArea]
set start [expr { [$pin_box xCenter] - 40 * $micron }]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] <= $start && [$box xMax] >= $start + 80 * $micron } {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set start [expr { [$core xMin] + (($start - [$core xMin]) / $site_width) * $site_width }]
set row_index 0
set x $start
foreach inst $root_cells {
  set width [[$inst getMaster] getWidth]
  if { $x + $width > $start + 80 * $micron } {
    incr row_index
    set x $start
  }
  set row [lindex $rows $row_index 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  set x [expr { $x + $width + 2 * $site_width }]
}
puts "floorplan: [llength $root_cells] clock root cells fixed under the clock pins"
