read_db $::env(HANDOFF_DB)

# Every cut layer takes the technology LEF's resistance, as in sign-off's extraction, whatever the
# flow's RC settings left in the database.
set tech [ord::get_db_tech]
set lef [open $::env(HANDOFF_TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
  regexp {^LAYER\s+(\S+)} $line -> layer
  if { [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && [$tech findLayer $layer] != "NULL" } {
    set cut [$tech findLayer $layer]
    if { [$cut getType] == "CUT" } {
      $cut setResistance $ohms
      puts "handoff: $layer $ohms ohm a cut"
    }
  }
}
close $lef

# nominal extraction, scaled to the slow and fast corners afterwards
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)

# netlists with and without the cells that carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
puts "handoff: physical cells [lsort $physical]"
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
