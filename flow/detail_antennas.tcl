# New diodes need the router again, which can move other wires into a new violation.
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  repair_antennas $::env(ANTENNA_CELL)
  global_connect
  detailed_route {*}$::all_args
  incr rounds
}
