# Timing of the routed top one mode and corner a session, as the sign-off times it: the netlist of the
# routed layout, the extraction scaled to the corner and the level's own constraints. It writes the
# worst setup and hold slack of every port that the ECO looks at, and of the whole design, so that the
# ECO, which times both corners in one session, can take each port's offset to these figures.
foreach library $::env(ECO_LIBERTY) {
  read_liberty $library
}
# The netlist with the physical cells joins every supply pin, which the timing views do not declare.
suppress_msg 201
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc path_slack { kind port } {
  set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if { abs($setup) > 1e6 || abs($hold) > 1e6 } {
  error "no path is timed"
}
set table [open $::env(ECO_TABLE) w]
puts $table "port,mode,corner,setup_ns,hold_ns"
puts $table [format "design,%s,%s,%.4f,%.4f" $::env(ECO_MODE) $::env(ECO_CORNER) $setup $hold]
set ports 0
foreach port [get_ports $::env(ECO_PORTS)] {
  set name [get_full_name $port]
  set port_setup [path_slack max $port]
  set port_hold [path_slack min $port]
  if { $port_setup eq "" || $port_hold eq "" } {
    error "port $name has no timed path in mode $::env(ECO_MODE)"
  }
  puts $table [format "%s,%s,%s,%.4f,%.4f" $name $::env(ECO_MODE) $::env(ECO_CORNER) $port_setup $port_hold]
  incr ports
}
close $table
if { $ports == 0 } {
  error "no port matches $::env(ECO_PORTS)"
}
puts [format "eco timing: %s %s setup %.3f hold %.3f, %d ports" $::env(ECO_MODE) $::env(ECO_CORNER) $setup $hold $ports]
