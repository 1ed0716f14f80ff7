# one corner's views
foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty $library
}

# a database, a DEF, or the netlists of a hierarchy
if { [info exists ::env(LAYOUT_DB)] } {
  read_db $::env(LAYOUT_DB)
} elseif { [info exists ::env(LAYOUT_DEF)] } {
  foreach lef $::env(LAYOUT_LEF) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} elseif { [info commands ::ord::get_db] != "" } {
  foreach lef $::env(LAYOUT_LEF) {
    read_lef $lef
  }
  foreach netlist $::env(LAYOUT_NETLIST) {
    read_verilog $netlist
  }
  link_design -hier $::env(LAYOUT_TOP)
} else {
  foreach netlist $::env(LAYOUT_NETLIST) {
    read_verilog $netlist
  }
  link_design $::env(LAYOUT_TOP)
}

# Extracted parasitics where the layout is routed, a partition's as INSTANCE=FILE. A placed layout gets
# estimated wires, and netlists alone are timed without wires, which the report says.
set ::layout_parasitics none
set ::layout_failures {}
if { [info exists ::env(LAYOUT_SPEF)] && [llength $::env(LAYOUT_SPEF)] } {
  foreach entry $::env(LAYOUT_SPEF) {
    if { [regexp {^([^=]+)=(.+)$} $entry -> instance file] } {
      read_spef -path $instance $file
    } else {
      read_spef $entry
    }
  }
  set ::layout_parasitics extracted

  # A SPEF read under the wrong instance, or written from another netlist, leaves drivers without wires.
  # An output pin left open in the netlist (unread SRAM data bits) has no wire to extract. A net that
  # crosses a partition pin keeps one level's wires only, so it counts as partly annotated and is shown.
  set annotation [file tempfile annotation_file]
  close $annotation
  report_parasitic_annotation -report_unannotated > $annotation_file
  set stream [open $annotation_file]
  set lines [split [read $stream] "\n"]
  close $stream
  file delete $annotation_file
  set sections 0
  set missing {}
  set partly 0
  set open_pins 0
  foreach line $lines {
    if { [regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial] } {
      incr sections
    } elseif { $sections == 2 && [regexp {^ +(\S+)$} $line -> name] } {
      incr partly
      puts "partly annotated driver $name"
    } elseif { $sections == 1 && [regexp {^ +(\S+)$} $line -> name] } {
      set pin [sta::find_pin $name]
      if { $pin != "NULL" && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1 } {
        incr open_pins
      } else {
        lappend missing $name
      }
    }
  }
  if { $sections != 2 } {
    lappend ::layout_failures "no parasitic annotation report"
  } elseif { [llength $missing] } {
    foreach name [lrange $missing 0 49] {
      puts "unannotated driver $name"
    }
    lappend ::layout_failures "[llength $missing] drivers without parasitics, first [lindex $missing 0]"
  }
  set ::layout_parasitics "extracted, $partly drivers partly annotated, $open_pins open output pins"
}

# The constraints take their port budgets from the mean clock arrival once the tree is built.
set ::clock_tree_built [expr { [info exists ::env(LAYOUT_TREE)] && $::env(LAYOUT_TREE) }]
read_sdc $::env(LAYOUT_SDC)

# Wires are estimated only with the clocks known. The constraints are then read again, so that the
# budgets see the wires.
if { $::layout_parasitics == "none" && ![info exists ::env(LAYOUT_NETLIST)] } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set ::layout_parasitics estimated
  if { $::clock_tree_built } {
    read_sdc $::env(LAYOUT_SDC)
  }
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
