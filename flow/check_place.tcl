foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source [file join [file dirname [info script]] set_rc.tcl]

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set failures {}

# timing constraints; a forwarded clock's own output port is no data endpoint
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
check_setup -unconstrained_endpoints -verbose > $::env(CHECK_DIR)/unconstrained.txt
set report [open $::env(CHECK_DIR)/unconstrained.txt]
set unconstrained {}
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if { $name != "" && ![string match Warning* $name] && $name ni $clock_ports } {
    lappend unconstrained $name
  }
}
close $report

# an endpoint bounded only by set_max_delay, such as a reset synchronizer's input, still has a path
set bounded {}
foreach name $unconstrained {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $name]
  }
  report_checks -to $pins -format end > $::env(CHECK_DIR)/endpoint.txt
  set stream [open $::env(CHECK_DIR)/endpoint.txt]
  if { [regexp {\((MET|VIOLATED)\)} [read $stream]] } {
    lappend bounded $name
  }
  close $stream
}
file delete $::env(CHECK_DIR)/endpoint.txt
set unconstrained [lmap name $unconstrained { expr { $name in $bounded ? [continue] : $name } }]
if { [llength $unconstrained] } {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
      if { $floating <= 10 } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if { $floating > 10 } {
  lappend failures "[expr { $floating - 10 }] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning -error_file $::env(CHECK_DIR)/grid_$net.rpt } message] } {
    lappend failures "supply $net: $message"
  }
}

write_def $::env(CHECK_DIR)/placed.def
if { [info exists ::env(CHECK_NETLIST)] } {
  write_verilog $::env(CHECK_NETLIST)
}

foreach failure $failures {
  puts "check: $failure"
}
if { [llength $failures] } {
  puts "check: FAIL"
  exit 1
}
puts "check: pass"
