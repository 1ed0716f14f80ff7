LAYOUT_EXE = $(if $(ROUTER),$(ROUTER),$(shell command -v openroad))
LAYOUT_BUILD ?= build/flow
LAYOUT_CORES ?= 8
# Each level's layout runs at a thread count of its own, the count at which its signed-off layout was
# made, so that a rebuild repeats that run. Release 1.2's top gave the same layout at 4 and 8 threads,
# but that was not checked for the current one.
LAYOUT_CORES_fec_port ?= $(LAYOUT_CORES)
LAYOUT_CORES_fec_top ?= 4
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

PORT_NETLIST ?= build/synth/fec_port/synth.v
PORT_SDC ?= build/synth/fec_port/func.sdc
PORT_WORK = $(LAYOUT_BUILD)/fec_port
PORT_RESULTS = $(PORT_WORK)/results/ihp-sg13g2/fec_port/base
PORT_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
PORT_SLOW_VIEWS = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
PORT_TYP_VIEWS = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
PORT_FAST_VIEWS = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
PORT_ABSTRACT_SDC ?= build/synth/fec_port/abstract.sdc

-include $(CURDIR)/tools/layout.mk

# A new netlist or SDC sends the flow back to its start, and a hook that changed to its own stage,
# which ORFS alone would not notice. A change is one of content: each input's checksum is kept beside
# the results, and a stage whose input has no checksum there yet is redone.
LAYOUT_HOOKS = flow/tracks.tcl:2_1_floorplan flow/fastroute.tcl:2_1_floorplan flow/scan_replace.tcl:2_1_floorplan \
  flow/scan_stitch.tcl:3_3_place_gp flow/port_scan_stitch.tcl:3_3_place_gp flow/spare_cells.tcl:3_3_place_gp flow/place_repair.tcl:3_5_place_dp flow/cts_prepare.tcl:4_1_cts \
  flow/cts_repair.tcl:4_1_cts flow/route_prepare.tcl:5_1_grt flow/route_antennas.tcl:5_1_grt \
  flow/detail_antennas.tcl:5_2_route flow/pdn.tcl:2_4_floorplan_pdn
LAYOUT_HOOKS_fec_port = flow/port_test_nets.tcl:5_3_fillcell
LAYOUT_HOOKS_fec_top = flow/top_floorplan.tcl:2_1_floorplan flow/top_south_clear.tcl:3_3_place_gp flow/top_scan_stitch.tcl:3_3_place_gp flow/top_pin_buffers.tcl:3_3_place_gp \
  flow/top_cts_prepare.tcl:4_1_cts flow/clock_room.tcl:4_1_cts flow/test_nets.tcl:4_1_cts flow/top_cts_repair.tcl:4_1_cts flow/top_clock_balance.tcl:4_1_cts \
  flow/top_route_prepare.tcl:5_1_grt flow/top_route_balance.tcl:5_1_grt \
  flow/top_routed_balance.tcl:5_3_fillcell
layout_restart = results=$(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base; \
  mkdir -p $$results/checksums; \
  for input in 1_2_yosys.v 1_2_yosys.sdc; do \
  stamp=$$results/checksums/$$input.sha256; sum=$$(sha256sum < $$results/$$input); \
  if [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then rm -f $$results/1_synth.odb; echo "$$sum" > $$stamp; fi; done; \
  for hook in $(LAYOUT_HOOKS) $(LAYOUT_HOOKS_$(1)) $(LAYOUT_TOOL_HOOKS_$(1)); do \
  stage=$${hook\#*:}; file=$${hook%%:*}; stamp=$$results/checksums/$$stage.$$(echo $$file | tr / _).sha256; \
  sum=$$(sha256sum < $(CURDIR)/$$file); \
  if [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then rm -f $$results/$$stage.odb; echo "$$sum" > $$stamp; fi; done

# ORFS for one level; the netlist and the SDC are copied in, so it never synthesizes. It runs
# serially even under make -j, because its rules reach some results only as side effects.
layout_flow = $(call layout_restart,$(1)) && $(call layout_orfs,$(1),$(2),$(3))
layout_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk WORK_HOME=$(abspath $(LAYOUT_BUILD)/$(1)) \
  NUM_CORES=$(LAYOUT_CORES_$(1)) OPENROAD_EXE=$(LAYOUT_EXE) LAYOUT_BUILD=$(abspath $(LAYOUT_BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(2)) SDC_FILE=$(abspath $(3)) $(LAYOUT_TOOL_VARIABLES_$(1)) \
  -o $(abspath $(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v) \
  -o $(abspath $(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc)

# The placed database is held to its constraints, macros and supplies, then to the floorplan targets.
# A constraint that matches nothing is only a warning of the timer, so the log is searched for it.
layout_check = mkdir -p $(LAYOUT_BUILD)/$(1)/check && \
  CHECK_DB=$(2) CHECK_SDC=$(3) CHECK_LIBERTY="$(4)" CHECK_DIR=$(LAYOUT_BUILD)/$(1)/check $(if $(6),CHECK_NETLIST=$(6)) \
  $(LAYOUT_EXE) -exit $(CURDIR)/flow/check_place.tcl > $(LAYOUT_BUILD)/$(1)/check/check.log 2>&1; \
  status=$$?; grep -E "^check:|STA-0" $(LAYOUT_BUILD)/$(1)/check/check.log; \
  test $$status -eq 0 && \
  ! grep -q -E "STA-03(49|5[0-9]|6[0-9])|STA-0471" $(LAYOUT_BUILD)/$(1)/check/check.log && \
  python3 $(CURDIR)/scripts/check_floorplan.py --design $(1) $(5) \
    --def $(LAYOUT_BUILD)/$(1)/check/placed.def --config $(CURDIR)/flow/$(1).mk

layout_timing = mkdir -p $(LAYOUT_BUILD)/$(1)/timing && \
  TIMING_DB=$(2) TIMING_SDC=$(3) TIMING_VIEWS="$(4)" TIMING_DIR=$(LAYOUT_BUILD)/$(1)/timing \
  $(LAYOUT_EXE) -exit $(CURDIR)/flow/report_timing.tcl > $(LAYOUT_BUILD)/$(1)/timing/timing.log 2>&1 && \
  cat $(LAYOUT_BUILD)/$(1)/timing/summary.csv

# routed timing, one mode and corner a session as sign-off times them
layout_routed_timing = mkdir -p $(LAYOUT_BUILD)/$(1)/routed && \
  TIMING_DB=$(2) TIMING_SDC=$(3) TIMING_VIEWS="$(4)" TIMING_MODE=$(5) TIMING_CORNER=$(6) \
  TIMING_DIR=$(LAYOUT_BUILD)/$(1)/routed \
  $(LAYOUT_EXE) -exit -threads $(LAYOUT_CORES_$(1)) $(CURDIR)/flow/routed_timing.tcl \
  > $(LAYOUT_BUILD)/$(1)/routed/$(5)_$(6).log 2>&1 && tail -1 $(LAYOUT_BUILD)/$(1)/routed/$(5)_$(6).csv

layout_image = QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(2)" IMAGE_DEF=$(3) IMAGE_FILE=$(4) IMAGE_RESOLUTION=$(5) \
  openroad -exit $(CURDIR)/flow/layout_image.tcl > $(dir $(4))image.log 2>&1

layout_abstract = mkdir -p $(LAYOUT_BUILD)/$(1)/views && \
  DESIGN_NAME=$(1) ABSTRACT_DB=$(2) ABSTRACT_SDC=$(3) ABSTRACT_CORNER=$(4) ABSTRACT_VIEWS="$(5)" \
  $(if $(6),ABSTRACT_SPEF=$(6)) \
  ABSTRACT_DIR=$(LAYOUT_BUILD)/$(1)/views \
  $(LAYOUT_EXE) -exit $(CURDIR)/flow/write_abstract.tcl > $(LAYOUT_BUILD)/$(1)/views/$(4).log 2>&1

# partition
$(PORT_WORK)/floorplan/floorplan.mk: $(PORT_NETLIST) $(CURDIR)/flow/floorplan.py
	python3 $(CURDIR)/flow/floorplan.py --design fec_port --netlist $(PORT_NETLIST) \
	  --liberty $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(PORT_LEFS) $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --output $(PORT_WORK)/floorplan

$(PORT_RESULTS)/1_2_yosys.v: $(PORT_NETLIST)
	mkdir -p $(PORT_RESULTS)
	cp $< $@

$(PORT_RESULTS)/1_2_yosys.sdc: $(PORT_SDC)
	mkdir -p $(PORT_RESULTS)
	cp $< $@

PORT_INPUTS = $(PORT_WORK)/floorplan/floorplan.mk $(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.sdc

.PHONY: fec_port-floorplan fec_port-place fec_port-detail-place fec_port-timing fec_port-abstract fec_port-image \
        fec_port-cts fec_port-global-route fec_port-route fec_port-final fec_port-routed-timing fec_port-views fec_port-picture

fec_port-floorplan: $(PORT_INPUTS)
	$(call layout_flow,fec_port,$(PORT_NETLIST),$(PORT_SDC)) $(abspath $(PORT_RESULTS))/2_floorplan.odb

# what CI runs: through global placement, then the checks; the DEF and netlist go to the early
# sign-off and the equivalence check
fec_port-place: $(PORT_WORK)/placed.def

$(PORT_WORK)/placed.def $(PORT_WORK)/placed.v &: $(PORT_INPUTS) $(CURDIR)/flow/fec_port.mk $(wildcard $(CURDIR)/flow/*.tcl)
	$(call layout_flow,fec_port,$(PORT_NETLIST),$(PORT_SDC)) $(abspath $(PORT_RESULTS))/3_3_place_gp.odb
	$(call layout_check,fec_port,$(PORT_RESULTS)/3_3_place_gp.odb,$(PORT_RESULTS)/1_2_yosys.sdc,$(PORT_SLOW_VIEWS),,$(PORT_WORK)/placed.v)
	cp $(PORT_WORK)/check/placed.def $(PORT_WORK)/placed.def

fec_port-detail-place: $(PORT_INPUTS)
	$(call layout_flow,fec_port,$(PORT_NETLIST),$(PORT_SDC)) $(abspath $(PORT_RESULTS))/3_place.odb
	$(call layout_check,fec_port,$(PORT_RESULTS)/3_place.odb,$(PORT_RESULTS)/1_2_yosys.sdc,$(PORT_SLOW_VIEWS),--legal)

fec_port-cts: $(PORT_INPUTS)
	$(call layout_flow,fec_port,$(PORT_NETLIST),$(PORT_SDC)) $(abspath $(PORT_RESULTS))/4_cts.odb

fec_port-global-route: $(PORT_INPUTS)
	$(call layout_flow,fec_port,$(PORT_NETLIST),$(PORT_SDC)) $(abspath $(PORT_RESULTS))/5_1_grt.odb

fec_port-route: $(PORT_INPUTS)
	$(call layout_flow,fec_port,$(PORT_NETLIST),$(PORT_SDC)) $(abspath $(PORT_RESULTS))/5_route.odb

fec_port-final: $(PORT_INPUTS)
	$(call layout_flow,fec_port,$(PORT_NETLIST),$(PORT_SDC)) $(abspath $(PORT_RESULTS))/6_final.gds

fec_port-routed-timing:
	@for mode in func shift; do for corner in slow fast; do \
	  $(call layout_routed_timing,fec_port,$(PORT_RESULTS)/6_final.odb,constraints/fec_port.$${mode}.sdc,$$(if [ $${corner} = slow ]; then echo $(PORT_SLOW_VIEWS); else echo $(PORT_FAST_VIEWS); fi),$${mode},$${corner}) || exit 1; \
	done; done

fec_port-timing: fec_port-detail-place
	$(call layout_timing,fec_port,$(PORT_RESULTS)/3_place.odb,$(PORT_RESULTS)/1_2_yosys.sdc,$(PORT_SLOW_VIEWS))

# views of the routed partition for the top, each corner in a session of its own
# The flow's extraction rules have one model. Sign-off scales its capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, so each corner's view is written from parasitics scaled alike.
SPEF_CAPACITANCE_slow = 1.12
SPEF_CAPACITANCE_typ = 1.0
SPEF_CAPACITANCE_fast = 0.88
PORT_FINAL = $(PORT_RESULTS)/6_final
PORT_VIEWS = $(PORT_WORK)/views

fec_port-abstract: $(PORT_VIEWS)/fec_port.lef

$(PORT_VIEWS)/fec_port.lef: $(PORT_INPUTS) $(CURDIR)/flow/fec_port.mk $(PORT_ABSTRACT_SDC) \
  $(wildcard $(PORT_WORK)/floorplan/*.tcl $(PORT_FINAL).odb)
	$(call layout_flow,fec_port,$(PORT_NETLIST),$(PORT_SDC)) $(abspath $(PORT_FINAL)).gds
	mkdir -p $(PORT_VIEWS)
	$(foreach corner,slow typ fast,python3 flow/handoff_scale_spef.py --factor $(SPEF_CAPACITANCE_$(corner)) \
	  $(PORT_FINAL).spef $(PORT_VIEWS)/fec_port_$(corner).spef &&) true
	$(call layout_abstract,fec_port,$(PORT_FINAL).odb,$(PORT_ABSTRACT_SDC),slow,$(PORT_SLOW_VIEWS),$(PORT_VIEWS)/fec_port_slow.spef)
	$(call layout_abstract,fec_port,$(PORT_FINAL).odb,$(PORT_ABSTRACT_SDC),typ,$(PORT_TYP_VIEWS),$(PORT_VIEWS)/fec_port_typ.spef)
	$(call layout_abstract,fec_port,$(PORT_FINAL).odb,$(PORT_ABSTRACT_SDC),fast,$(PORT_FAST_VIEWS),$(PORT_VIEWS)/fec_port_fast.spef)

# hand-off: abstract, GDS, DEF, netlist, parasitics by corner and the constraints of both modes
fec_port-views: $(PORT_VIEWS)/fec_port.lef
	cp $(PORT_FINAL).gds $(PORT_VIEWS)/fec_port.gds
	cp $(PORT_FINAL).def $(PORT_VIEWS)/fec_port.def
	cp $(PORT_FINAL).v $(PORT_VIEWS)/fec_port.v
	for mode in func shift; do cp constraints/fec_port.$$mode.sdc $(PORT_VIEWS)/fec_port.$$mode.sdc; done

# picture of the routed partition for the records
fec_port-picture:
	$(call layout_image,fec_port,$(PORT_LEFS),$(PORT_FINAL).def,$(PORT_WORK)/final.png,2.5)
	cp $(PORT_WORK)/final.png runs/fec_port.png

fec_port-image: fec_port-detail-place
	$(call layout_image,fec_port,$(PORT_LEFS),$(PORT_WORK)/check/placed.def,$(PORT_WORK)/placed.png,1.5)

# top
# The partition's views and GDS can be taken from a copy, so that a new partition run does not change
# a top run under way.
TOP_NETLIST ?= build/synth/fec_top/synth.v
TOP_SDC ?= build/synth/fec_top/func.sdc
TOP_WORK = $(LAYOUT_BUILD)/fec_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/fec_top/base
PARTITION_VIEWS ?= $(PORT_WORK)/views
PARTITION_GDS ?= $(PORT_RESULTS)/6_final.gds
export PARTITION_VIEWS PARTITION_GDS
TOP_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PARTITION_VIEWS)/fec_port.lef
TOP_SLOW_VIEWS = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(PARTITION_VIEWS)/fec_port_slow.lib
TOP_FAST_VIEWS = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/fec_port_fast.lib

$(TOP_WORK)/floorplan/floorplan.mk: $(TOP_NETLIST) $(PARTITION_VIEWS)/fec_port.lef $(CURDIR)/flow/floorplan.py
	python3 $(CURDIR)/flow/floorplan.py --design fec_top --netlist $(TOP_NETLIST) \
	  --liberty $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --partition-lef $(PARTITION_VIEWS)/fec_port.lef \
	  --output $(TOP_WORK)/floorplan

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(TOP_RESULTS)
	cp $< $@

TOP_INPUTS = $(TOP_WORK)/floorplan/floorplan.mk $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: fec_top-place fec_top-detail-place fec_top-timing fec_top-image fec_top-cts fec_top-global-route \
        fec_top-route fec_top-final

fec_top-place: $(TOP_INPUTS)
	$(call layout_flow,fec_top,$(TOP_NETLIST),$(TOP_SDC)) $(abspath $(TOP_RESULTS))/3_3_place_gp.odb
	$(call layout_check,fec_top,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_RESULTS)/1_2_yosys.sdc,$(TOP_SLOW_VIEWS),--partition-lef $(PARTITION_VIEWS)/fec_port.lef)

fec_top-detail-place: $(TOP_INPUTS)
	$(call layout_flow,fec_top,$(TOP_NETLIST),$(TOP_SDC)) $(abspath $(TOP_RESULTS))/3_place.odb
	$(call layout_check,fec_top,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/1_2_yosys.sdc,$(TOP_SLOW_VIEWS),--legal --partition-lef $(PARTITION_VIEWS)/fec_port.lef)

fec_top-cts: $(TOP_INPUTS)
	$(call layout_flow,fec_top,$(TOP_NETLIST),$(TOP_SDC)) $(abspath $(TOP_RESULTS))/4_cts.odb

fec_top-global-route: $(TOP_INPUTS)
	$(call layout_flow,fec_top,$(TOP_NETLIST),$(TOP_SDC)) $(abspath $(TOP_RESULTS))/5_1_grt.odb

fec_top-route: $(TOP_INPUTS)
	$(call layout_flow,fec_top,$(TOP_NETLIST),$(TOP_SDC)) $(abspath $(TOP_RESULTS))/5_route.odb

fec_top-final: $(TOP_INPUTS)
	$(call layout_flow,fec_top,$(TOP_NETLIST),$(TOP_SDC)) $(abspath $(TOP_RESULTS))/6_final.gds

# feed points of both levels for the sign-off's static drop, from the routed top after its ECO
.PHONY: power-sources
power-sources:
	python3 scripts/power_sources.py --top-def $(TOP_ECO_RESULTS)/6_final.def \
	  --partition-lef $(PARTITION_VIEWS)/fec_port.lef \
	  --top-output signoff/fec_top.power.toml --partition-output signoff/fec_port.power.toml

# pictures of the routed top for the records and the README
.PHONY: fec_top-picture
fec_top-picture:
	$(call layout_image,fec_top,$(TOP_LEFS),$(TOP_ECO_RESULTS)/6_final.def,$(TOP_WORK)/final.png,4)
	cp $(TOP_WORK)/final.png runs/fec_top.png
	$(call layout_image,fec_top,$(TOP_LEFS),$(TOP_ECO_RESULTS)/6_final.def,$(TOP_WORK)/final_small.png,8)
	cp $(TOP_WORK)/final_small.png runs/fec_top_small.png

fec_top-timing: fec_top-detail-place
	$(call layout_timing,fec_top,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/1_2_yosys.sdc,$(TOP_SLOW_VIEWS))

fec_top-image: fec_top-detail-place
	$(call layout_image,fec_top,$(TOP_LEFS),$(TOP_WORK)/check/placed.def,$(TOP_WORK)/placed.png,2)

# the constraints are copied beside each netlist when it is written
$(PORT_SDC) $(PORT_ABSTRACT_SDC): $(PORT_NETLIST)
$(TOP_SDC): $(TOP_NETLIST)

# ECO of the routed top (flow/top_eco.tcl), written as the layout flow's variant eco
# The routed repair of the flow reads the router's own extraction with both corners in one session.
# Here the layout is extracted as the sign-off extracts it, the capacitance scaled to each corner as
# the sign-off's corners scale it, and the PHY receive pins are timed one mode and corner a session,
# so that the ECO can take its offsets to the sign-off's figures.
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/fec_top/eco
TOP_ECO_VIEWS = $(TOP_WORK)/eco_views
TOP_ECO_LEFS = $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_LEFS)
TOP_ECO_CAPACITANCE_slow = 1.12
TOP_ECO_CAPACITANCE_fast = 0.88
TOP_ECO_VIEWS_slow = $(TOP_SLOW_VIEWS)
TOP_ECO_VIEWS_fast = $(TOP_FAST_VIEWS)
TOP_ECO_TABLES = $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_ECO_VIEWS)/timing/$(mode)_$(corner).csv))

.PHONY: fec_top-eco
fec_top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_VIEWS)/fec_top.nominal.spef $(TOP_ECO_VIEWS)/fec_top.physical.v &: $(TOP_RESULTS)/6_final.def flow/handoff_extract.tcl
	mkdir -p $(TOP_ECO_VIEWS)
	HANDOFF_LEFS="$(TOP_ECO_LEFS)" HANDOFF_DEF=$(TOP_RESULTS)/6_final.def \
	  HANDOFF_RULES=$(LAYOUT_PLATFORM)/IHP_rcx_patterns.rules HANDOFF_SPEF=$(TOP_ECO_VIEWS)/fec_top.nominal.spef \
	  HANDOFF_NETLIST=$(TOP_ECO_VIEWS)/fec_top.v HANDOFF_PHYSICAL_NETLIST=$(TOP_ECO_VIEWS)/fec_top.physical.v \
	  openroad -no_splash -no_init -exit -threads $(LAYOUT_CORES_fec_top) flow/handoff_extract.tcl \
	  > $(TOP_ECO_VIEWS)/extract.log 2>&1 && ! grep -q -E '^\[(ERROR|WARNING)' $(TOP_ECO_VIEWS)/extract.log || \
	  { tail -20 $(TOP_ECO_VIEWS)/extract.log; exit 1; }

$(TOP_ECO_VIEWS)/fec_top.%.spef: $(TOP_ECO_VIEWS)/fec_top.nominal.spef flow/handoff_scale_spef.py
	python3 flow/handoff_scale_spef.py --factor $(TOP_ECO_CAPACITANCE_$*) $< $@

# each mode and corner in a session of its own, the four side by side
$(TOP_ECO_VIEWS)/timing/%.csv: $(TOP_ECO_VIEWS)/fec_top.physical.v $(TOP_ECO_VIEWS)/fec_top.slow.spef \
  $(TOP_ECO_VIEWS)/fec_top.fast.spef flow/eco_timing.tcl constraints/fec_top.func.sdc constraints/fec_top.shift.sdc
	mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	DESIGN_NAME=fec_top ECO_LIBERTY="$(if $(findstring slow,$*),$(TOP_ECO_VIEWS_slow),$(TOP_ECO_VIEWS_fast))" \
	  ECO_NETLIST=$(TOP_ECO_VIEWS)/fec_top.physical.v ECO_SPEF=$(TOP_ECO_VIEWS)/fec_top.$$corner.spef \
	  ECO_SDC=constraints/fec_top.$$mode.sdc ECO_MODE=$$mode ECO_CORNER=$$corner ECO_PORTS='phy*_rx_*' \
	  ECO_TABLE=$@.part sta -no_init -exit -threads 1 flow/eco_timing.tcl > $(@D)/$*.log 2>&1 && \
	  grep '^eco timing:' $(@D)/$*.log && ! grep -q -E '^(Error|Warning)' $(@D)/$*.log && mv $@.part $@ || \
	  { tail -20 $(@D)/$*.log; rm -f $@.part; exit 1; }

# The stage starts from copies of the final database and constraints, then takes the final report
# and GDS of the flow.
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_TABLES) flow/top_eco.tcl flow/fec_top.mk \
  flow/spare_cover.tcl flow/clock_room.tcl flow/test_nets.tcl flow/handoff_scale_spef.py \
  $(wildcard tools/final_eco.tcl)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_eco.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_0_eco.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/spare_cells.txt $(TOP_ECO_RESULTS)/spare_cells.txt
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_final.*
	$(call layout_orfs,fec_top,$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=eco FINAL_ECO_VIEWS=$(abspath $(TOP_ECO_VIEWS)) \
	  RUN_SCRIPT=$(CURDIR)/flow/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(call layout_orfs,fec_top,$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
