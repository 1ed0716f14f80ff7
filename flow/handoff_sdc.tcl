foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
# The netlist with the physical cells joins every supply pin, which the timing views do not declare.
suppress_msg 201
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# The committed constraints count the port budgets from the register nearest the mean clock arrival,
# which needs the routed tree and this corner's wires, so they are read here and written out resolved.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set resolved $::env(HANDOFF_OUTPUT).resolved
write_sdc -no_timestamp -digits 4 $resolved

set input [open $resolved]
set output [open $::env(HANDOFF_OUTPUT) w]
puts $output "# Written by flow/handoff_sdc.tcl from $::env(HANDOFF_SDC) at $::env(HANDOFF_CORNER_NAME)."
puts $output "# The reason for each exception and case analysis is given there."
puts -nonewline $output [read $input]
close $input
close $output
file delete $resolved
