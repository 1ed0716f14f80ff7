# The router's own settings for the ECO of the routed top (flow/top_eco.tcl, FINAL_ECO_TOOL_TCL).
# Its repair weighs area against period and stopped at -0.004 ns of setup with room to spare in the
# rows ("further steps gained less than they cost"), so area is priced low for this repair.
set_opt_config -area_per_period 20
