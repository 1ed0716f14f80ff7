# settings that only the router takes, passed to the layout flow on its command line

# The skew bound keeps the tree builder from clocking the SRAMs early on purpose. It replaces the
# flow's cluster setting, which is repeated here for the fanout limit of 8. With the cuts priced as
# the kit gives them, the builder chose inverter trees, which the SRAM and balance steps do not take,
# so the trees are built of buffers.
CLOCK_BUFFERS = -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
LAYOUT_TOOL_VARIABLES_fec_port = CTS_ARGS="-sink_clustering_size 8 -max_skew 0.2 $(CLOCK_BUFFERS)"

# last repair of the routed database, before the rows are filled
LAYOUT_TOOL_VARIABLES_fec_port += PRE_FILLCELL_TCL=$(CURDIR)/tools/layout_eco.tcl
LAYOUT_TOOL_HOOKS_fec_port = tools/layout_eco.tcl:5_3_fillcell

# The top's builder leaves the trees unbalanced against each other, since the top balances them itself;
# left to do it, the builder delayed clk_sym by 2 ns to meet clk_half.
LAYOUT_TOOL_VARIABLES_fec_top = CTS_ARGS="-sink_clustering_size 8 -max_skew 0.2 -no_tree_balance $(CLOCK_BUFFERS)"
LAYOUT_TOOL_VARIABLES_fec_top += PRE_FILLCELL_TCL=$(CURDIR)/tools/layout_eco.tcl
LAYOUT_TOOL_HOOKS_fec_top = tools/layout_eco.tcl:5_3_fillcell

# the ECO of the routed top (flow/top_eco.tcl) takes the router's own settings from this file
LAYOUT_TOOL_VARIABLES_fec_top += FINAL_ECO_TOOL_TCL=$(CURDIR)/tools/final_eco.tcl
