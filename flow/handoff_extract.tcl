foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# cut resistances as the technology LEF gives them
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "CUT" } {
    puts "handoff: [$layer getName] [$layer getResistance] ohm a cut"
  }
}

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
