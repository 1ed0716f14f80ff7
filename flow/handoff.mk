# Hand-off views of both levels. They are written from the routed databases as they stand and never
# start the layout flow, so a level that has not been routed fails here. Point the work folders at an
# earlier run to hand that one off, for example HANDOFF_TOP_WORK=build/flow/previous/fec_top_final5.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_PORT_WORK ?= build/flow/fec_port
HANDOFF_TOP_WORK ?= build/flow/fec_top
HANDOFF_TOP_VARIANT ?= eco
HANDOFF_PORT_RESULTS = $(HANDOFF_PORT_WORK)/results/ihp-sg13g2/fec_port/base
HANDOFF_TOP_RESULTS = $(HANDOFF_TOP_WORK)/results/ihp-sg13g2/fec_top/$(HANDOFF_TOP_VARIANT)
HANDOFF_DEF_fec_port = $(HANDOFF_PORT_RESULTS)/6_final.def
HANDOFF_DEF_fec_top = $(HANDOFF_TOP_RESULTS)/6_final.def
HANDOFF_THREADS ?= 3
HANDOFF_TIMER ?= sta

# constraints of each level, read in this order; MODE stands for the mode's name
HANDOFF_SDC_fec_port ?= constraints/fec_port.MODE.sdc
HANDOFF_SDC_fec_top ?= constraints/fec_top.MODE.sdc
handoff_sdc = $(subst MODE,$(2),$(HANDOFF_SDC_$(1)))

# the partition's abstract and timing views that the top was built and timed with
HANDOFF_PORT_VIEWS ?= $(HANDOFF_PORT_WORK)/views

HANDOFF_LEVELS = fec_port fec_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast

# views by corner; the kit has no -40 C SRAM view, so the fast corner takes the -55 C one
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C
HANDOFF_SRAM_fec_port = 2P_512x32_c2_bm_bist
HANDOFF_SRAM_fec_top = 1P_256x64_c2_bm_bist
handoff_liberty = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_CORNER_$(2)).lib \
  $(HANDOFF_SRAMS)/lib/RM_IHPSG13_$(HANDOFF_SRAM_$(1))_$(HANDOFF_SRAM_CORNER_$(2)).lib \
  $(if $(filter fec_top,$(1)),$(HANDOFF_DIR)/fec_port_$(2).lib)

# abstracts that the routed DEF of each level is read with; the cut layers take their resistance
# from the technology LEF
handoff_lefs = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(HANDOFF_SRAMS)/lef/RM_IHPSG13_$(HANDOFF_SRAM_$(1)).lef $(if $(filter fec_top,$(1)),$(HANDOFF_DIR)/fec_port.lef)

# The rules file has one model. The slow and fast extractions take the nominal one with the
# capacitance scaled as in sign-off's extraction corners for IHP, and the resistance unchanged.
HANDOFF_RULES = $(HANDOFF_PLATFORM)/IHP_rcx_patterns.rules
HANDOFF_CAPACITANCE_slow = 1.12
HANDOFF_CAPACITANCE_typ = 1.0
HANDOFF_CAPACITANCE_fast = 0.88

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).gds $(HANDOFF_DIR)/$(level).v \
  $(HANDOFF_DIR)/$(level).physical.v $(HANDOFF_DIR)/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level).$(corner).spef $(HANDOFF_DIR)/$(level)_$(corner).lib \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level).$(mode).$(corner).sdc)))

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py --folder $(HANDOFF_DIR) --port-run $(HANDOFF_PORT_RESULTS) \
	  --port-views $(HANDOFF_PORT_VIEWS) --top-run $(HANDOFF_TOP_RESULTS) --output $@ $(HANDOFF_VIEWS)

# GDS; the top's must hold the partition's own layout in all four places
$(HANDOFF_DIR)/fec_port.gds: $(HANDOFF_PORT_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fec_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_PORT_RESULTS)/6_final.gds flow/handoff_gds.py
	mkdir -p $(@D)
	python3 flow/handoff_gds.py --gds $< --top fec_top --partition fec_port \
	  --partition-gds $(HANDOFF_PORT_RESULTS)/6_final.gds --count 4
	cp $< $@

# Extraction and netlists, one session a level, in openroad from the routed DEF as the sign-off
# extracts. The router's own extraction was seen to read 1.8% more capacitance than the sign-off's
# on the same DEF and rules, so openroad stands in for it here.
handoff_extract = mkdir -p $(HANDOFF_WORK) && \
  HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_DEF=$(HANDOFF_DEF_$(1)) HANDOFF_RULES=$(HANDOFF_RULES) \
  HANDOFF_SPEF=$(HANDOFF_WORK)/$(1).nominal.spef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1).v \
  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1).physical.v \
  openroad -no_splash -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_extract.tcl \
  > $(HANDOFF_WORK)/$(1).extract.log 2>&1 && ! grep -q -E '^\[(ERROR|WARNING)' $(HANDOFF_WORK)/$(1).extract.log || \
  { tail -20 $(HANDOFF_WORK)/$(1).extract.log; exit 1; }

$(HANDOFF_WORK)/fec_port.nominal.spef $(HANDOFF_DIR)/fec_port.v $(HANDOFF_DIR)/fec_port.physical.v &: \
  $(HANDOFF_DEF_fec_port) $(call handoff_lefs,fec_port) flow/handoff_extract.tcl
	$(call handoff_extract,fec_port)

$(HANDOFF_WORK)/fec_top.nominal.spef $(HANDOFF_DIR)/fec_top.v $(HANDOFF_DIR)/fec_top.physical.v &: \
  $(HANDOFF_DEF_fec_top) $(call handoff_lefs,fec_top) flow/handoff_extract.tcl
	$(call handoff_extract,fec_top)

$(HANDOFF_DIR)/%.slow.spef: $(HANDOFF_WORK)/%.nominal.spef flow/handoff_scale_spef.py
	python3 flow/handoff_scale_spef.py --factor $(HANDOFF_CAPACITANCE_slow) $< $@

$(HANDOFF_DIR)/%.typ.spef: $(HANDOFF_WORK)/%.nominal.spef flow/handoff_scale_spef.py
	python3 flow/handoff_scale_spef.py --factor $(HANDOFF_CAPACITANCE_typ) $< $@

$(HANDOFF_DIR)/%.fast.spef: $(HANDOFF_WORK)/%.nominal.spef flow/handoff_scale_spef.py
	python3 flow/handoff_scale_spef.py --factor $(HANDOFF_CAPACITANCE_fast) $< $@

# The partition is handed off with the abstract and timing views that the top was built with, so the
# top's own Liberty rests on them.
$(HANDOFF_DIR)/fec_port.lef: $(HANDOFF_PORT_VIEWS)/fec_port.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fec_port_%.lib: $(HANDOFF_PORT_VIEWS)/fec_port_%.lib
	mkdir -p $(@D)
	cp $< $@

# The top's Liberty, one corner a session on that corner's extraction, from constraints without the
# driving cell, which would otherwise enter every arc. The slow session also writes the LEF.
$(HANDOFF_WORK)/fec_top.abstract.sdc: $(call handoff_sdc,fec_top,func)
	mkdir -p $(@D)
	cat $^ | grep -v '^set_driving_cell' > $@

$(HANDOFF_DIR)/fec_top_%.lib: $(HANDOFF_DIR)/fec_top.%.spef $(HANDOFF_DIR)/fec_port_%.lib $(HANDOFF_WORK)/fec_top.abstract.sdc \
  $(HANDOFF_TOP_RESULTS)/6_final.odb flow/write_abstract.tcl
	DESIGN_NAME=fec_top ABSTRACT_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb ABSTRACT_SDC=$(HANDOFF_WORK)/fec_top.abstract.sdc \
	ABSTRACT_CORNER=$* ABSTRACT_VIEWS="$(call handoff_liberty,fec_top,$*)" ABSTRACT_SPEF=$< ABSTRACT_DIR=$(HANDOFF_DIR) \
	  $(LAYOUT_EXE) -exit -threads $(HANDOFF_THREADS) flow/write_abstract.tcl > $(HANDOFF_WORK)/fec_top_$*.abstract.log 2>&1

$(HANDOFF_DIR)/fec_top.lef: $(HANDOFF_DIR)/fec_top_slow.lib

# Constraints resolved for each mode and corner in openroad, read back with the corner's views and
# extraction. Resolved in sta on the netlist alone, they counted the partitions' clock pins as
# registers, which moved the PHY budgets' reference register away from the sign-off's.
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(HANDOFF_DIR)/$(level).$(mode).$(corner).sdc handoff-timing-$(level).$(mode).$(corner): \
    HANDOFF_KEY = $(level) $(mode) $(corner))\
  $(eval $(HANDOFF_DIR)/$(level).$(mode).$(corner).sdc: $(call handoff_sdc,$(level),$(mode)) $(HANDOFF_DEF_$(level)) \
    $(call handoff_lefs,$(level)) $(HANDOFF_DIR)/$(level).$(corner).spef $(filter $(HANDOFF_DIR)/%,$(call handoff_liberty,$(level),$(corner)))))))
handoff_level = $(word 1,$(HANDOFF_KEY))
handoff_mode = $(word 2,$(HANDOFF_KEY))
handoff_corner = $(word 3,$(HANDOFF_KEY))

$(HANDOFF_DIR)/%.sdc: flow/handoff_sdc.tcl
	HANDOFF_LIBERTY="$(call handoff_liberty,$(handoff_level),$(handoff_corner))" \
	HANDOFF_LEFS="$(call handoff_lefs,$(handoff_level))" HANDOFF_DEF=$(HANDOFF_DEF_$(handoff_level)) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(handoff_level).$(handoff_corner).spef \
	HANDOFF_SDC="$(call handoff_sdc,$(handoff_level),$(handoff_mode))" HANDOFF_CORNER_NAME=$(HANDOFF_CORNER_$(handoff_corner)) \
	HANDOFF_OUTPUT=$@ openroad -no_splash -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$*.sdc.log 2>&1; \
	  status=$$?; test $$status -eq 0 -a -s $@ && ! grep -q -E '^(Error|Warning|\[ERROR|\[WARNING)' $(HANDOFF_WORK)/$*.sdc.log || \
	  { tail -20 $(HANDOFF_WORK)/$*.sdc.log; rm -f $@; exit 1; }

# Setup and hold of every level, mode and corner from the hand-off files alone, to set beside
# sign-off's figures. The runs are independent, so make -j takes them side by side.
HANDOFF_TIMING_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),handoff-timing-$(level).$(mode).$(corner))))

.PHONY: handoff-timing antenna-strict

handoff-timing: $(HANDOFF_TIMING_RUNS)
	cat $(foreach run,$(HANDOFF_TIMING_RUNS),$(HANDOFF_WORK)/timing/$(run:handoff-timing-%=%).txt)

handoff-timing-%: $(HANDOFF_DIR)/MANIFEST.txt flow/handoff_timing.tcl
	mkdir -p $(HANDOFF_WORK)/timing
	rm -f $(HANDOFF_WORK)/timing/$*.txt
	DESIGN_NAME=$(handoff_level) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(HANDOFF_CORNER_$(handoff_corner)) \
	HANDOFF_LIBERTY="$(call handoff_liberty,$(handoff_level),$(handoff_corner))" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(handoff_level).physical.v HANDOFF_SPEF=$(HANDOFF_DIR)/$(handoff_level).$(handoff_corner).spef \
	HANDOFF_SDC=$(HANDOFF_DIR)/$*.sdc HANDOFF_REPORT=$(HANDOFF_WORK)/timing/$* \
	  $(HANDOFF_TIMER) -no_init -exit -threads 1 flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing/$*.log 2>&1; \
	  status=$$?; grep '^handoff timing:' $(HANDOFF_WORK)/timing/$*.log > $(HANDOFF_WORK)/timing/$*.txt; \
	  test $$status -eq 0 -a -s $(HANDOFF_WORK)/timing/$*.txt && \
	  ! grep -q -E '^(Error|Warning)' $(HANDOFF_WORK)/timing/$*.log || \
	  { tail -20 $(HANDOFF_WORK)/timing/$*.log; rm -f $(HANDOFF_WORK)/timing/$*.txt; exit 1; }

# The kit's antenna deck counts a diode that only a higher metal joins as protecting the lower
# layers, so nets across a partition's edge can pass it. The stricter copy counts a diode only where
# it is joined on that layer. Its limit is the deck's cumulative ratio of 200.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
ANTENNA_TOP ?= fec_top
ANTENNA_WORK ?= $(HANDOFF_WORK)/antenna_$(ANTENNA_TOP)

antenna-strict:
	mkdir -p $(ANTENNA_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	rm -f $(ANTENNA_WORK)/antenna.lyrdb
	klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_WORK))/antenna.lyrdb -rd threads=1 > $(ANTENNA_WORK)/antenna.log 2>&1
	python3 flow/handoff_antenna.py $(ANTENNA_WORK)/antenna.lyrdb
