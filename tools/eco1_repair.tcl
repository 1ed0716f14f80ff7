# Release 1.1: slow nets, setup and hold on the routed top, with repair_routed_timing, laypnr's own
# round of extraction, repair and detailed routing. The cells are locked, so it adds buffers only.
# One call ended on its last turn of limits with slow nets left, so a second call goes on from there.
set design_args [list -slew_margin $::env(ECO1_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
foreach call {1 2} {
  repair_routed_timing -setup_margin $::env(ECO1_SETUP_MARGIN) -hold_margin $::env(ECO1_HOLD_MARGIN) \
    -extract_args $extraction -design_args $design_args
  puts "eco1: repair call $call, slew violations [sta::max_slew_violation_count]"
}
