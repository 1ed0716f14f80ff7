# Release 1.1: slow nets, setup and hold on the routed top, with repair_routed_timing, laypnr's own
# round of extraction, repair and detailed routing. The cells are locked, so it adds buffers only.
set design_args [list -slew_margin $::env(ECO1_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
repair_routed_timing -setup_margin $::env(ECO1_SETUP_MARGIN) -hold_margin $::env(ECO1_HOLD_MARGIN) \
  -extract_args $extraction -design_args $design_args
