CHECKS = $(BUILD)/checks
TIMER ?= openroad
FLAT_TIMER ?= sta
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# views by corner, with the kit's fast SRAM views at -55 C
CELL_VIEW_slow = slow_1p08V_125C
CELL_VIEW_fast = fast_1p32V_m40C
SRAM_VIEW_slow = slow_1p08V_125C
SRAM_VIEW_fast = fast_1p32V_m55C
cell_view = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(CELL_VIEW_$(1)).lib
sram_view = $(CHECK_SRAMS)/lib/RM_IHPSG13_$(2)_$(SRAM_VIEW_$(1)).lib
SRAM_2P = 2P_512x32_c2_bm_bist
SRAM_1P = 1P_256x64_c2_bm_bist

CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECK_SRAMS)/lef/RM_IHPSG13_$(SRAM_2P).lef $(CHECK_SRAMS)/lef/RM_IHPSG13_$(SRAM_1P).lef

# Layouts under check. The defaults are the placed levels; after the clock tree set CLOCK_TREE = 1 and
# point these at the later DEFs and netlists, and after routing give each corner's SPEF. The checks
# take the layouts as they are and never start the flow, so a missing one fails the check.
TOP_PLACED_DEF ?= $(BUILD)/flow/fec_top/check/placed.def
PORT_VIEWS ?= $(dir $(PORT_VIEW_LEF))
TOP_PLACED_NETLIST ?= $(CHECKS)/fec_top/placed.v
PORT_CHECK_DEF ?= $(PORT_PLACED_DEF)
TOP_CHECK_DEF ?= $(TOP_PLACED_DEF)
PORT_CHECK_NETLIST ?= $(PORT_PLACED_NETLIST)
TOP_CHECK_NETLIST ?= $(TOP_PLACED_NETLIST)
CLOCK_TREE ?= 0
PORT_SPEF_slow ?=
PORT_SPEF_fast ?=
TOP_SPEF_slow ?=
TOP_SPEF_fast ?=
flat_spef = $(strip $(if $(PORT_SPEF_$(1)),$(foreach instance,$(PARTITION_INSTANCES),$(instance)=$(PORT_SPEF_$(1)))) $(TOP_SPEF_$(1)))

PORT_INSERTION_LIMIT = 2.7
TOP_INSERTION_LIMIT = 5.1
ROOT_REGISTERS = u_clock_reset.divider* u_clock_reset.u_sym_sync.*

# the specification's host_clk pin latency and the bridge tree assumed beside it, by corner
HOST_CLK_LATENCY_slow = 2.2
HOST_CLK_LATENCY_fast = 0.95
HOST_BRIDGE_TREE_slow = 1.5
HOST_BRIDGE_TREE_fast = 0.7
top_clock_values = CLOCK_ROOT_REGISTERS="$(ROOT_REGISTERS)" HOST_CLK_LATENCY=$(HOST_CLK_LATENCY_$(1)) \
  HOST_BRIDGE_TREE=$(HOST_BRIDGE_TREE_$(1))
CHECK_TIME_LIMIT = 1800

.PHONY: checks check-cases floorplan-measure clock-report clock-report-port clock-report-top clock-report-flat \
        flat-timing crossing-report boundary-check density-measure spare-check spare-check-port spare-check-top

checks: x-check scan-shift latency-final floorplan-measure clock-report flat-timing spare-check

# netlist of the placed top with its chains, for the scan and flat checks
$(CHECKS)/fec_top/placed.v: $(TOP_PLACED_DEF)
	mkdir -p $(@D)
	NETLIST_LEF="$(CHECK_LEFS) $(PORT_VIEW_LEF)" NETLIST_DEF=$(TOP_PLACED_DEF) NETLIST_OUT=$@ \
	  timeout $(CHECK_TIME_LIMIT) $(TIMER) -exit scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# channels between the partitions
floorplan-measure:
	python3 scripts/measure_floorplan.py --def $(TOP_CHECK_DEF) --partition-lef $(PORT_VIEW_LEF)

# Clock trees, one session a corner. The top read with the partition's abstract sees only the partition's
# clock pins, so the flat read of both levels stands for it in the clock report.
clock-report: clock-report-port clock-report-flat
clock-report-port: clock-report-port-slow clock-report-port-fast
clock-report-top: clock-report-top-slow clock-report-top-fast
clock-report-flat: clock-report-flat-slow clock-report-flat-fast

# A level is read from its DEF, or flat from the netlists of both levels. The flat reads go to sta,
# because openroad's hierarchical link left about 170 more drivers of the same SPEF without wires.
define clock_run
	mkdir -p $(CHECKS)/clock/$(1)
	rm -f $(CHECKS)/clock/$(1)/$(2).txt
	$(3) LAYOUT_SDC=constraints/$(strip $(4)).func.sdc LAYOUT_TREE=$(CLOCK_TREE) \
	CLOCK_CORNER=$(2) CLOCK_INSERTION_LIMIT=$(strip $(5)) CLOCK_REPORT=$(CHECKS)/clock/$(1)/$(2).txt \
	  timeout $(CHECK_TIME_LIMIT) $(if $(filter flat,$(1)),$(FLAT_TIMER),$(TIMER)) -exit -threads 4 scripts/clock_report.tcl \
	  > $(CHECKS)/clock/$(1)/$(2).log 2>&1; \
	  status=$$?; cat $(CHECKS)/clock/$(1)/$(2).txt 2>/dev/null || tail -20 $(CHECKS)/clock/$(1)/$(2).log; exit $$status
endef

clock-report-port-%:
	$(call clock_run,fec_port,$*,LAYOUT_TOP=fec_port LAYOUT_DEF=$(PORT_CHECK_DEF) LAYOUT_LEF="$(CHECK_LEFS)" \
	  LAYOUT_SPEF="$(PORT_SPEF_$*)" \
	  LAYOUT_LIBERTY="$(call cell_view,$*) $(call sram_view,$*,$(SRAM_2P))",fec_port,$(PORT_INSERTION_LIMIT))

clock-report-top-%:
	$(call clock_run,fec_top,$*,LAYOUT_TOP=fec_top LAYOUT_DEF=$(TOP_CHECK_DEF) LAYOUT_LEF="$(CHECK_LEFS) $(PORT_VIEW_LEF)" \
	  LAYOUT_SPEF="$(TOP_SPEF_$*)" $(call top_clock_values,$*) \
	  LAYOUT_LIBERTY="$(call cell_view,$*) $(call sram_view,$*,$(SRAM_1P)) $(PORT_VIEWS)/fec_port_$*.lib",\
	  fec_top,$(TOP_INSERTION_LIMIT))

clock-report-flat-%: $(filter $(CHECKS)/%,$(TOP_CHECK_NETLIST))
	$(call clock_run,flat,$*,LAYOUT_TOP=fec_top LAYOUT_NETLIST="$(PORT_CHECK_NETLIST) $(TOP_CHECK_NETLIST)" \
	  LAYOUT_LEF="$(CHECK_LEFS)" \
	  LAYOUT_SPEF="$(call flat_spef,$*)" $(call top_clock_values,$*) \
	  LAYOUT_LIBERTY="$(call cell_view,$*) $(call sram_view,$*,$(SRAM_2P)) $(call sram_view,$*,$(SRAM_1P))",\
	  fec_top,$(TOP_INSERTION_LIMIT))

# setup and hold of the whole block, each partition's parasitics and exceptions under its instance
PARTITION_INSTANCES = u_port0 u_port1 u_port2 u_port3
flat-timing: flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

define flat_timing_run
	mkdir -p $(CHECKS)/flat
	rm -f $(CHECKS)/flat/$(1)_$(2).txt
	LAYOUT_TOP=fec_top LAYOUT_NETLIST="$(PORT_CHECK_NETLIST) $(TOP_CHECK_NETLIST)" LAYOUT_LEF="$(CHECK_LEFS)" \
	LAYOUT_LIBERTY="$(call cell_view,$(2)) $(call sram_view,$(2),$(SRAM_2P)) $(call sram_view,$(2),$(SRAM_1P))" \
	LAYOUT_SPEF="$(call flat_spef,$(2))" LAYOUT_SDC=constraints/fec_top.$(1).sdc LAYOUT_TREE=$(CLOCK_TREE) \
	TIMING_PARTITION_SDC=constraints/fec_port.$(1).sdc TIMING_PARTITIONS="$(PARTITION_INSTANCES)" \
	TIMING_CORNER=$(2) TIMING_MODE=$(1) TIMING_REPORT=$(CHECKS)/flat/$(1)_$(2).txt \
	  timeout $(CHECK_TIME_LIMIT) $(FLAT_TIMER) -exit -threads 4 scripts/flat_timing.tcl > $(CHECKS)/flat/$(1)_$(2).log 2>&1; \
	  status=$$?; sed -n '1,/^flat timing:/p' $(CHECKS)/flat/$(1)_$(2).txt 2>/dev/null || \
	  tail -20 $(CHECKS)/flat/$(1)_$(2).log; exit $$status
endef

flat-timing-func-%: $(filter $(CHECKS)/%,$(TOP_CHECK_NETLIST))
	$(call flat_timing_run,func,$*)

flat-timing-shift-%: $(filter $(CHECKS)/%,$(TOP_CHECK_NETLIST))
	$(call flat_timing_run,shift,$*)

# crossings between the three clocks, functional mode, each level at both corners
PORT_PHASE_CAPTURES = u_deinterleaver.capture_* u_deinterleaver.rx_enable_q* u_deinterleaver.erasure_enable_q* \
  u_codeword_buffer.capture_symbol_q* u_uplink_encoder.u_fifo.read_pointer_half_q*
TOP_PHASE_CAPTURES =
crossing-report: crossing-report-port-slow crossing-report-port-fast crossing-report-top-slow crossing-report-top-fast

define crossing_run
	mkdir -p $(CHECKS)/crossing
	rm -f $(CHECKS)/crossing/$(1)_$(2).txt
	$(3) LAYOUT_SDC=constraints/$(1).func.sdc LAYOUT_TREE=$(CLOCK_TREE) TIMING_MODE=func TIMING_CORNER=$(2) \
	CROSSING_REPORT=$(CHECKS)/crossing/$(1)_$(2).txt \
	  timeout $(CHECK_TIME_LIMIT) $(TIMER) -exit -threads 2 scripts/crossing_report.tcl > $(CHECKS)/crossing/$(1)_$(2).log 2>&1; \
	  status=$$?; sed -n '1,/^crossing report:/p' $(CHECKS)/crossing/$(1)_$(2).txt 2>/dev/null || \
	  tail -20 $(CHECKS)/crossing/$(1)_$(2).log; exit $$status
endef

crossing-report-port-%:
	$(call crossing_run,fec_port,$*,LAYOUT_TOP=fec_port LAYOUT_DEF=$(PORT_CHECK_DEF) LAYOUT_LEF="$(CHECK_LEFS)" \
	  LAYOUT_SPEF="$(PORT_SPEF_$*)" CROSSING_CAPTURES="$(PORT_PHASE_CAPTURES)" \
	  LAYOUT_LIBERTY="$(call cell_view,$*) $(call sram_view,$*,$(SRAM_2P))")

crossing-report-top-%:
	$(call crossing_run,fec_top,$*,LAYOUT_TOP=fec_top LAYOUT_DEF=$(TOP_CHECK_DEF) LAYOUT_LEF="$(CHECK_LEFS) $(PORT_VIEW_LEF)" \
	  LAYOUT_SPEF="$(TOP_SPEF_$*)" CROSSING_CAPTURES="$(TOP_PHASE_CAPTURES)" \
	  LAYOUT_LIBERTY="$(call cell_view,$*) $(call sram_view,$*,$(SRAM_1P)) $(PORT_VIEWS)/fec_port_$*.lib")

# The partitions' data pins against the load and edge budgets of the partition's constraints, at the
# slow corner, and hold at their PHY receive pins at the fast corner in both modes.
BOUNDARY_BUDGETS ?= constraints/fec_port.func.sdc
BOUNDARY_HOLD_MARGIN = 0.030
boundary-check: boundary-check-func-slow boundary-check-func-fast boundary-check-shift-fast

boundary-check-%:
	mkdir -p $(CHECKS)/boundary
	rm -f $(CHECKS)/boundary/$*.txt
	LAYOUT_TOP=fec_top LAYOUT_DEF=$(TOP_CHECK_DEF) LAYOUT_LEF="$(CHECK_LEFS) $(PORT_VIEW_LEF)" \
	LAYOUT_SPEF="$(TOP_SPEF_$(lastword $(subst -, ,$*)))" LAYOUT_SDC=constraints/fec_top.$(firstword $(subst -, ,$*)).sdc \
	LAYOUT_TREE=$(CLOCK_TREE) LAYOUT_LIBERTY="$(call cell_view,$(lastword $(subst -, ,$*))) \
	  $(call sram_view,$(lastword $(subst -, ,$*)),$(SRAM_1P)) $(PORT_VIEWS)/fec_port_$(lastword $(subst -, ,$*)).lib" \
	BOUNDARY_MODE=$(firstword $(subst -, ,$*)) BOUNDARY_CORNER=$(lastword $(subst -, ,$*)) \
	BOUNDARY_BUDGETS=$(BOUNDARY_BUDGETS) BOUNDARY_HOLD_MARGIN=$(BOUNDARY_HOLD_MARGIN) \
	BOUNDARY_REPORT=$(CHECKS)/boundary/$*.txt \
	  timeout $(CHECK_TIME_LIMIT) $(TIMER) -exit -threads 2 scripts/boundary_check.tcl > $(CHECKS)/boundary/$*.log 2>&1; \
	  status=$$?; tail -n 4 $(CHECKS)/boundary/$*.txt 2>/dev/null || tail -20 $(CHECKS)/boundary/$*.log; exit $$status

# Standard-cell density in each port buffer's channel and box, and in a 20 um window around each cell
# of the top's clock trees. It measures a layout with its trees and judges no figure.
DENSITY_DEF ?= $(TOP_CHECK_DEF)
density-measure:
	mkdir -p $(CHECKS)/density
	rm -f $(CHECKS)/density/fec_top.txt
	DENSITY_DEF=$(DENSITY_DEF) DENSITY_LEF="$(CHECK_LEFS) $(PORT_VIEW_LEF)" DENSITY_REPORT=$(CHECKS)/density/fec_top.txt \
	  timeout $(CHECK_TIME_LIMIT) $(TIMER) -exit scripts/measure_density.tcl > $(CHECKS)/density/fec_top.log 2>&1; \
	  status=$$?; cat $(CHECKS)/density/fec_top.txt 2>/dev/null || tail -20 $(CHECKS)/density/fec_top.log; exit $$status

# Spare cells of each level against the list of places that the spare step wrote in the same run, and
# every point of the free rows within SPARE_DISTANCE_LIMIT um of a group.
SPARE_DISTANCE_LIMIT = 150
PORT_SPARE_PLACED ?= $(BUILD)/flow/fec_port/results/ihp-sg13g2/fec_port/base/spare_cells.txt
TOP_SPARE_PLACED ?= $(BUILD)/flow/fec_top/results/ihp-sg13g2/fec_top/eco/spare_cells.txt
spare_check = SPARE_DEF=$(1) SPARE_LEF="$(2)" SPARE_PLACED=$(3) SPARE_DISTANCE_LIMIT=$(SPARE_DISTANCE_LIMIT) \
  timeout $(CHECK_TIME_LIMIT) $(TIMER) -exit scripts/spare_check.tcl
spare_run = mkdir -p $(CHECKS)/spare; \
  $(call spare_check,$(2),$(3),$(4)) > $(CHECKS)/spare/$(1).log 2>&1; \
  status=$$?; grep '^spare' $(CHECKS)/spare/$(1).log || tail -20 $(CHECKS)/spare/$(1).log; exit $$status
spare-check: spare-check-port spare-check-top

spare-check-port:
	$(call spare_run,fec_port,$(PORT_CHECK_DEF),$(CHECK_LEFS),$(PORT_SPARE_PLACED))

spare-check-top:
	$(call spare_run,fec_top,$(TOP_CHECK_DEF),$(CHECK_LEFS) $(PORT_VIEW_LEF),$(TOP_SPARE_PLACED))

# Each check must fail on its bad input in tests/cases with the lines of its .expected file.
expect_failure = if $(1) > $(strip $(2)) 2>&1; then echo "$(strip $(3)): passed a bad input"; exit 1; fi; \
  while IFS= read -r line; do \
    grep -qF -- "$$line" $(strip $(2)) || { echo "$(strip $(3)): no line '$$line' in $(strip $(2))"; exit 1; }; \
  done < $(strip $(4)); echo "$(strip $(3)): failed as expected"

check-cases: x-check-case scan-shift-case latency-final-case
	mkdir -p $(CHECKS)/cases
	for case in no_spares missing_group lone_group; do \
	  sed -f tests/cases/spare_check/$$case.sed $(PORT_PLACED_DEF) > $(CHECKS)/cases/spare_$$case.def || exit 1; \
	  cmp -s $(PORT_PLACED_DEF) $(CHECKS)/cases/spare_$$case.def && { echo "spare check: $$case.sed changed nothing"; exit 1; }; \
	  $(call expect_failure,$(call spare_check,$(CHECKS)/cases/spare_$$case.def,$(CHECK_LEFS)),\
	    $(CHECKS)/cases/spare_$$case.log,spare check $$case,tests/cases/spare_check/$$case.expected); \
	done
	$(call expect_failure,python3 scripts/measure_floorplan.py --def tests/cases/measure_floorplan/overlap.def \
	  --partition-lef tests/cases/measure_floorplan/fec_port.lef,$(CHECKS)/cases/measure_floorplan.log,\
	  floorplan measure,tests/cases/measure_floorplan/overlap.expected)
	$(call expect_failure,LAYOUT_TOP=clock_case LAYOUT_NETLIST=tests/cases/clock_report/skewed.v \
	  LAYOUT_LEF="$(CHECK_LEFS)" LAYOUT_LIBERTY="$(call cell_view,slow)" LAYOUT_SDC=tests/cases/clock_report/skewed.sdc \
	  CLOCK_CORNER=slow CLOCK_REPORT=$(CHECKS)/cases/clock_report.txt \
	  timeout 300 $(TIMER) -exit scripts/clock_report.tcl,$(CHECKS)/cases/clock_report.log,\
	  clock report,tests/cases/clock_report/skewed.expected)
	$(call expect_failure,LAYOUT_TOP=host_case LAYOUT_NETLIST=tests/cases/clock_report/host_clk.v \
	  LAYOUT_LEF="$(CHECK_LEFS)" LAYOUT_LIBERTY="$(call cell_view,slow)" LAYOUT_SDC=tests/cases/clock_report/host_clk.sdc \
	  CLOCK_CORNER=slow HOST_CLK_LATENCY=$(HOST_CLK_LATENCY_slow) HOST_BRIDGE_TREE=$(HOST_BRIDGE_TREE_slow) \
	  CLOCK_REPORT=$(CHECKS)/cases/host_clk.txt timeout 300 $(TIMER) -exit scripts/clock_report.tcl,\
	  $(CHECKS)/cases/host_clk.log,clock report host_clk,tests/cases/clock_report/host_clk.expected)
	$(call expect_failure,LAYOUT_TOP=flat_case LAYOUT_NETLIST=tests/cases/flat_timing/loaded.v \
	  LAYOUT_LEF="$(CHECK_LEFS)" LAYOUT_LIBERTY="$(call cell_view,slow)" LAYOUT_SDC=tests/cases/flat_timing/loaded.sdc \
	  LAYOUT_SPEF="u_block=tests/cases/flat_timing/block.spef tests/cases/flat_timing/top.spef" TIMING_CORNER=slow TIMING_MODE=func \
	  TIMING_REPORT=$(CHECKS)/cases/flat_timing.txt timeout 300 $(FLAT_TIMER) -exit scripts/flat_timing.tcl,\
	  $(CHECKS)/cases/flat_timing.log,flat timing,tests/cases/flat_timing/loaded.expected)
	$(call expect_failure,LAYOUT_TOP=flat_case LAYOUT_NETLIST=tests/cases/flat_timing/loaded.v \
	  LAYOUT_LEF="$(CHECK_LEFS)" LAYOUT_LIBERTY="$(call cell_view,slow)" LAYOUT_SDC=tests/cases/flat_timing/loaded.sdc \
	  LAYOUT_SPEF=u_block=tests/cases/flat_timing/block.spef TIMING_CORNER=slow TIMING_MODE=func \
	  TIMING_REPORT=$(CHECKS)/cases/unannotated.txt timeout 300 $(FLAT_TIMER) -exit scripts/flat_timing.tcl,\
	  $(CHECKS)/cases/unannotated.log,flat timing unannotated,tests/cases/flat_timing/unannotated.expected)
	sed -f tests/cases/crossing_report/widened.sed constraints/fec_port.func.sdc > $(CHECKS)/cases/widened.sdc
	$(call expect_failure,LAYOUT_TOP=fec_port LAYOUT_DEF=$(PORT_PLACED_DEF) LAYOUT_LEF="$(CHECK_LEFS)" \
	  LAYOUT_LIBERTY="$(call cell_view,slow) $(call sram_view,slow,$(SRAM_2P))" LAYOUT_SDC=$(CHECKS)/cases/widened.sdc \
	  CROSSING_CAPTURES="$(PORT_PHASE_CAPTURES)" TIMING_MODE=func TIMING_CORNER=slow \
	  CROSSING_REPORT=$(CHECKS)/cases/crossing_report.txt timeout 600 $(TIMER) -exit -threads 2 scripts/crossing_report.tcl,\
	  $(CHECKS)/cases/crossing_report.log,crossing report,tests/cases/crossing_report/widened.expected)
	sed -f tests/cases/boundary_check/unreadable.sed $(BOUNDARY_BUDGETS) > $(CHECKS)/cases/unreadable.sdc
	$(call expect_failure,LAYOUT_TOP=boundary_case LAYOUT_NETLIST=tests/cases/boundary_check/partition.v \
	  LAYOUT_LIBERTY="$(call cell_view,slow) tests/cases/boundary_check/fec_port.lib" \
	  LAYOUT_SDC=tests/cases/boundary_check/partition.sdc BOUNDARY_MODE=func BOUNDARY_CORNER=slow \
	  BOUNDARY_BUDGETS=$(CHECKS)/cases/unreadable.sdc BOUNDARY_HOLD_MARGIN=$(BOUNDARY_HOLD_MARGIN) \
	  BOUNDARY_REPORT=$(CHECKS)/cases/boundary_check.txt timeout 300 $(FLAT_TIMER) -exit scripts/boundary_check.tcl,\
	  $(CHECKS)/cases/boundary_check.log,boundary check,tests/cases/boundary_check/unreadable.expected)
	for case in weak_driver added_load output_load; do \
	  sed -f tests/cases/boundary_check/$$case.sed tests/cases/boundary_check/partition.v > $(CHECKS)/cases/boundary_$$case.v || exit 1; \
	  cmp -s tests/cases/boundary_check/partition.v $(CHECKS)/cases/boundary_$$case.v && { echo "boundary check: $$case.sed changed nothing"; exit 1; }; \
	  $(call expect_failure,LAYOUT_TOP=boundary_case LAYOUT_NETLIST=$(CHECKS)/cases/boundary_$$case.v \
	    LAYOUT_LIBERTY="$(call cell_view,slow) tests/cases/boundary_check/fec_port.lib" \
	    LAYOUT_SDC=tests/cases/boundary_check/partition.sdc BOUNDARY_MODE=func BOUNDARY_CORNER=slow \
	    BOUNDARY_BUDGETS=$(BOUNDARY_BUDGETS) BOUNDARY_HOLD_MARGIN=$(BOUNDARY_HOLD_MARGIN) \
	    BOUNDARY_REPORT=$(CHECKS)/cases/boundary_$$case.txt timeout 300 $(FLAT_TIMER) -exit scripts/boundary_check.tcl,\
	    $(CHECKS)/cases/boundary_$$case.log,boundary check $$case,tests/cases/boundary_check/$$case.expected); \
	done

# the simulation checks, after the layouts they read are named above
include tools/checks.mk

# The project's own checks on the layouts that sign-off read, with its extracted parasitics. Every check
# runs whatever the others give, and the summary fails when one of them failed.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_LOGS = $(CHECKS)/signoff
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
SIGNOFF_TOP ?= fec_top
signoff_layouts = CLOCK_TREE=1 \
  PORT_CHECK_DEF=$(SIGNOFF_OUT)/fec_port/layout/final.def PORT_CHECK_NETLIST=$(SIGNOFF_OUT)/fec_port/layout/final.v \
  TOP_CHECK_DEF=$(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.def TOP_CHECK_NETLIST=$(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.v \
  LATENCY_PORT_NETLIST=$(SIGNOFF_OUT)/fec_port/layout/final.v LATENCY_TOP_NETLIST=$(SIGNOFF_OUT)/$(SIGNOFF_TOP)/layout/final.v \
  $(foreach corner,slow fast,PORT_SPEF_$(corner)=$(SIGNOFF_OUT)/fec_port/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
    TOP_SPEF_$(corner)=$(SIGNOFF_OUT)/$(SIGNOFF_TOP)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)

signoff_step = mkdir -p $(SIGNOFF_LOGS); \
  if $(2) > $(SIGNOFF_LOGS)/$(strip $(1)).log 2>&1; then result=pass; else result=FAIL; fi; \
  echo "$(strip $(1)) $$result" > $(SIGNOFF_LOGS)/$(strip $(1)).status; echo "$(strip $(1)): $$result"

SIGNOFF_PARTS = synthesis fec_port-layout fec_top-layout power-sources signoff-fec_port signoff-fec_top
SIGNOFF_RELEASES = release-fec_port release-fec_top
SIGNOFF_CHECKS = scan-shift x-check flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow \
  flat-timing-shift-fast clock-report crossing-report floorplan-measure latency-final boundary-check \
  spare-check density-measure

.PHONY: signoff-checks signoff-summary

signoff-checks:
	rm -f $(foreach check,$(SIGNOFF_CHECKS),$(SIGNOFF_LOGS)/$(check).status)
	$(foreach check,$(SIGNOFF_CHECKS),$(call signoff_step,$(check),$(MAKE) -k $(check) $(signoff_layouts));)

signoff-summary:
	@failed=0; printf '%-28s %s\n' part result; \
	for part in $(SIGNOFF_PARTS) $(SIGNOFF_CHECKS) $(SIGNOFF_RELEASES); do \
	  result="not run"; if [ -f $(SIGNOFF_LOGS)/$$part.status ]; then read name result < $(SIGNOFF_LOGS)/$$part.status; fi; \
	  printf '%-28s %s\n' $$part "$$result"; [ "$$result" = pass ] || failed=1; \
	done; exit $$failed
