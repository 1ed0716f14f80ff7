# commands of the synthesis, equivalence, simulation and layout tools

SYNTH := gatesyn
EQUIV := eqcheck
SIMULATOR := poppy
ROUTER := /usr/local/bin/laypnr

PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_2P_LIB_SLOW := $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_1P_LIB_SLOW := $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

comma := ,
space := $(subst ,, )

RTL_SOURCES := rtl/gf_pkg.sv $(filter-out rtl/gf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# synthesis

$(BUILD)/synth/fec_port/synth.v: tools/synth_fec_port.tcl constraints/fec_port.func.sdc $(RTL_SOURCES)
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) --run-record $(@D)/run.json tools/synth_fec_port.tcl $(@D) > $(@D)/synth.log 2>&1
	$(call netlist_sdc,fec_port,$(@D))

# The top reads the partition's slow view where its layout has written one.
$(BUILD)/synth/fec_top/synth.v: tools/synth_fec_top.tcl constraints/fec_top.func.sdc $(RTL_SOURCES)
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) --run-record $(@D)/run.json tools/synth_fec_top.tcl $(@D) \
	  $(wildcard $(PORT_VIEW_LIB_SLOW)) $(wildcard $(PORT_VIEW_LEF)) > $(@D)/synth.log 2>&1
	$(call netlist_sdc,fec_top,$(@D))

# Copies of the constraints beside the netlist for the layout flow. The abstract copy has no driving
# cell, which would otherwise enter every arc of the partition's timing views.
define netlist_sdc
	cp constraints/$(1).func.sdc $(2)/func.sdc
	cp constraints/$(1).shift.sdc $(2)/shift.sdc
	grep -v '^set_driving_cell' $(2)/func.sdc > $(2)/abstract.sdc
endef

$(BUILD)/synth/count_pe%/cells.txt: tools/synth_fec_port.tcl constraints/fec_port.func.sdc $(RTL_SOURCES)
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) --run-record $(@D)/run.json tools/synth_fec_port.tcl $(@D) $* > $(@D)/synth.log 2>&1

# equivalence

# The candidate is the synthesized netlist, or the flow's netlist through global placement. Scan
# outputs are taken off both sides, since the chains exist only in the layout.
EQUIV_PORT_NETLIST ?= $(BUILD)/synth/fec_port/synth.v
EQUIV_TOP_NETLIST ?= $(BUILD)/synth/fec_top/synth.v

$(BUILD)/equiv/fec_port/passed: $(EQUIV_PORT_NETLIST) $(BUILD)/synth/fec_port/synth.v tools/equiv_fec_port.yaml tools/drop_ports.py
	$(call equiv_job,fec_port,$(EQUIV_PORT_NETLIST),$(SRAM_2P_LIB_SLOW))

$(BUILD)/equiv/fec_top/passed: $(EQUIV_TOP_NETLIST) $(BUILD)/synth/fec_top/synth.v tools/equiv_fec_top.yaml tools/drop_ports.py
	$(call equiv_job,fec_top,$(EQUIV_TOP_NETLIST),$(SRAM_1P_LIB_SLOW) $(wildcard $(PORT_VIEW_LIB_SLOW)),--blackbox fec_port)

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
define equiv_job
	rm -rf $(BUILD)/equiv/$(1) && mkdir -p $(BUILD)/equiv/$(1)/inputs
	$(SYNTH) ref --top $(1) $(foreach lib,$(CELL_LIB_SLOW) $(3),--lib $(lib)) $(4) --remove-port scan_out \
	  -o $(BUILD)/equiv/$(1)/inputs/reference.v --findings $(BUILD)/equiv/$(1)/inputs/reference.found \
	  $(RTL_SOURCES) > $(BUILD)/equiv/$(1)/reference.log 2>&1
	python3 tools/drop_ports.py scan_out < $(2) > $(BUILD)/equiv/$(1)/inputs/netlist.v
	cp -r $(BUILD)/synth/$(1)/hints $(BUILD)/equiv/$(1)/inputs/hints
	sed "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB_SLOW) $(realpath $(3)),'$(lib)'))|" tools/equiv_$(1).yaml > $(BUILD)/equiv/$(1)/job.yaml
	cd $$(realpath $(BUILD)/equiv/$(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1
	touch $@
endef
