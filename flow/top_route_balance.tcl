source [file join [file dirname [info script]] top_clock_balance.tcl]

# trees balanced again on the global routes
# Placement wires priced the long trunks about 0.4 ns slower than extraction did, and the partitions'
# clk_half registers came 0.5 ns ahead of the top's own. The trees are balanced again here on the
# wires of the global route, and the new cells are routed incrementally.
set ::balance_parasitics {estimate_parasitics -global_routing}
global_route -start_incremental
estimate_parasitics -global_routing
balance_trees route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] route_antennas.tcl]
