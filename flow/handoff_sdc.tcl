foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
# The budget procedures that the constraints source leave the SRAMs and partitions out of the mean clock
# arrival by their LEF masters, so the
# design is read from LEF and DEF, as the sign-off reads it.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The committed constraints count the port budgets from the register nearest the mean clock arrival,
# which needs the routed tree and this corner's wires, so they are read here and written out resolved.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set resolved $::env(HANDOFF_OUTPUT).resolved
write_sdc -no_timestamp -digits 6 $resolved

set input [open $resolved]
set output [open $::env(HANDOFF_OUTPUT) w]
puts $output "# Written by flow/handoff_sdc.tcl from [join $::env(HANDOFF_SDC) {, }] at $::env(HANDOFF_CORNER_NAME)."
puts $output "# The reason for each exception and case analysis is given there."
puts -nonewline $output [read $input]
close $input
close $output
file delete $resolved
