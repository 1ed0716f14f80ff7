# The trees are no longer balanced on the global routes, which priced the top's long tree nets at up
# to twice their extracted capacitance. They are balanced on the routed wires instead
# (top_routed_balance.tcl).
source [file join [file dirname [info script]] route_antennas.tcl]
