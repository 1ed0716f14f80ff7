# Release 1.1: an ECO on the routed top of release 1.0, which make builds first and leaves as it is.
# The ECO is a flow variant of the top with its own results, from a copy of the released database.
ECO1_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/fec_top/eco1
ECO1_SDC = constraints/fec_top_eco1.sdc
ECO1_SLEW_MARGIN = 12
ECO1_SLEW_TARGET = 0.50
# The flow's extraction reads the long, weakly driven nets lighter than the sign-off's, and a path
# that met by 0.13 ns in the ECO missed by 0.02 ns at sign-off, so the repair aims higher.
ECO1_SETUP_MARGIN = 0.3
ECO1_HOLD_MARGIN = 0.06

eco1_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/fec_top.mk WORK_HOME=$(abspath $(TOP_WORK)) FLOW_VARIANT=eco1 \
  NUM_CORES=$(LAYOUT_CORES) OPENROAD_EXE=$(LAYOUT_EXE) LAYOUT_BUILD=$(abspath $(LAYOUT_BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(ECO1_RESULTS)/func.sdc) \
  FLOW_FUNC_SDC=$(abspath $(ECO1_RESULTS)/func.sdc) FLOW_SHIFT_SDC=$(abspath $(ECO1_RESULTS)/shift.sdc) \
  ECO1_SLEW_MARGIN=$(ECO1_SLEW_MARGIN) ECO1_SLEW_TARGET=$(ECO1_SLEW_TARGET) ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
  ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) $(LAYOUT_TOOL_VARIABLES_eco1)

.PHONY: fec_top_eco1 fec_top_eco1-final fec_top_eco1-picture

fec_top_eco1: fec_top_eco1-final

# the released database and constraints, with the ECO's own limits after them
$(ECO1_RESULTS)/6_0_start.odb: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO1_RESULTS)/%.sdc: constraints/fec_top.%.sdc $(ECO1_SDC)
	mkdir -p $(@D)
	cat $^ > $@

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_0_start.odb $(ECO1_RESULTS)/func.sdc $(ECO1_RESULTS)/shift.sdc \
  flow/eco1_top.tcl $(LAYOUT_TOOL_HOOKS_eco1)
	cp $(ECO1_RESULTS)/func.sdc $(ECO1_RESULTS)/6_0_start.sdc
	$(eco1_flow) RUN_SCRIPT=$(CURDIR)/flow/eco1_top.tcl RUN_LOG_NAME_STEM=6_0_eco1 run
	test -s $@

# the final report, netlist, DEF and the merged GDS, as the released flow writes them
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(eco1_flow) do-6_report do-gds

fec_top_eco1-final: $(ECO1_RESULTS)/6_final.gds

fec_top_eco1-picture:
	$(call layout_image,fec_top,$(TOP_LEFS),$(ECO1_RESULTS)/6_final.def,$(TOP_WORK)/eco1_final_small.png,8)
	cp $(TOP_WORK)/eco1_final_small.png runs/fec_top_eco1_small.png
