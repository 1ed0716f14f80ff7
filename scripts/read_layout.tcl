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

  # A SPEF read under the wrong instance, or not at all, leaves its level's drivers without wires.
  set annotation [file tempfile annotation_file]
  close $annotation
  report_parasitic_annotation > $annotation_file
  set stream [open $annotation_file]
  regexp {Found (\d+) unannotated drivers} [read $stream] -> unannotated
  close $stream
  file delete $annotation_file
  set cells [llength [get_cells -hierarchical *]]
  if { ![info exists unannotated] } {
    lappend ::layout_failures "no parasitic annotation report"
  } elseif { $unannotated > 0.05 * $cells } {
    lappend ::layout_failures "$unannotated of about $cells drivers have no parasitics"
  }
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
