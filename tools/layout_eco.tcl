# Hold at the SRAM inputs is repaired on estimated wires before routing, and the extracted clock wires
# move the SRAM pins and their registers apart by up to 0.15 ns. The routed database gets its last
# repair here, in both modes, before the rows are filled. repair_routed_timing is laypnr's own round of
# extraction, repair and detailed routing.
set ::clock_tree_built 1
set extraction [list -ext_model_file $::env(RCX_RULES)]

proc eco_summary { label } {
  foreach scene [sta::scenes] {
    puts [format "eco: %s %s setup %.3f hold %.3f" $label [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# both modes, each scene with extracted wires before its constraints are read
# The port budgets are numbers worked out from the clock arrivals when the constraints are read, so
# they are read again whenever the trees change.
proc read_constraints { } {
  set_mode shift
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
  read_sdc -mode func $::env(FLOW_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# The first read gives the loaded scenes to the functional mode, and the second reads both modes again
# once the wires are there.
read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
extract_parasitics {*}$extraction
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef
read_constraints

# a level's own steps on the routed database, ahead of the repair
if { [info exists ::env(ECO_PREPARE_TCL)] } {
  source $::env(ECO_PREPARE_TCL)
  read_constraints
}
eco_summary before

# The margins cover the sign-off extraction, which scales the capacitance of these rules by 1.12 at
# the slow corner and by 0.88 at the fast one, so the slew and capacitance repairs keep the flow's
# margins too, or a slew margin of the level's own for this repair.
set design_args {}
set slew_variable [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? "ECO_SLEW_MARGIN" : "SLEW_MARGIN" }]
foreach {variable option} [list $slew_variable -slew_margin CAP_MARGIN -cap_margin] {
  if { [info exists ::env($variable)] && $::env($variable) != "" } {
    lappend design_args $option $::env($variable)
  }
}
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extraction -design_args $design_args
extract_parasitics {*}$extraction
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef
eco_summary after
check_placement -verbose
