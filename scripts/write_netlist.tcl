foreach lef $::env(NETLIST_LEF) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Fill and decap cells have no signal pin and stay out. Antenna diodes stay in, because the
# extracted parasitics name their pins.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] { expr { [$term getSigType] in {POWER GROUND} ? [continue] : 1 } }]
  if { [llength $signals] == 0 } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
