# Hold at the SRAM inputs is repaired on estimated wires before routing, and the extracted clock wires
# move the SRAM pins and their registers apart by up to 0.15 ns. The routed database gets its last
# repair here, before the rows are filled.
set ::clock_tree_built 1
set extraction [list -ext_model_file $::env(RCX_RULES)]

proc eco_summary { label } {
  foreach scene [sta::scenes] {
    puts [format "eco: %s %s setup %.3f hold %.3f" $label [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# functional mode
read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
extract_parasitics {*}$extraction
eco_summary "func before"
repair_routed_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extraction

# shift mode, hold alone
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach corner $::env(CORNERS) {
  if { [lsearch [lmap scene [sta::scenes] { $scene name }] shift_$corner] < 0 } {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_propagated_clock [all_clocks]
extract_parasitics {*}$extraction
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -skip_design \
  -extract_args $extraction

read_sdc -mode func $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
extract_parasitics {*}$extraction
eco_summary "func after"
check_placement -verbose
