SHELL := /bin/bash
BUILD := build

# layout results, where the flow writes them
PORT_PLACED_DEF ?= $(BUILD)/flow/fec_port/placed.def
PORT_PLACED_NETLIST ?= $(BUILD)/flow/fec_port/placed.v
PORT_VIEW_LIB_SLOW ?= $(BUILD)/flow/fec_port/views/fec_port_slow.lib
PORT_VIEW_LEF ?= $(BUILD)/flow/fec_port/views/fec_port.lef

.PHONY: all synth synth-port synth-top count equiv equiv-port equiv-top equiv-placed \
        lock-design bench bench-port bench-top early early-port early-top ci ci-model \
        ci-function-port ci-function-top ci-check-cases signoff

all: synth

include tools/tools.mk
include scripts/checks.mk
# The layout flow reads the level configurations in flow/ itself, so only its make files come in here.
-include $(filter-out flow/fec_port.mk flow/fec_top.mk,$(wildcard flow/*.mk))

# synthesis
synth: synth-port synth-top
synth-port: $(BUILD)/synth/fec_port/synth.v
synth-top: $(BUILD)/synth/fec_top/synth.v

# cell counts of the partition at both PE_COUNT values of the specification
count: $(BUILD)/synth/count_pe9/cells.txt $(BUILD)/synth/count_pe17/cells.txt

# equivalence of each netlist with the RTL
equiv: equiv-port equiv-top
equiv-port: $(BUILD)/equiv/fec_port/passed
equiv-top: $(BUILD)/equiv/fec_top/passed

# the partition's netlist after global placement, as CI proves it
equiv-placed: $(PORT_PLACED_NETLIST)
	rm -f $(BUILD)/equiv/fec_port/passed
	$(MAKE) equiv-port EQUIV_PORT_NETLIST=$(PORT_PLACED_NETLIST)

# design descriptions and testbenches
lock-design:
	signoff run signoff/fec_port.toml --only lock,design --out $(BUILD)/signoff-lock-port
	signoff run signoff/fec_top.toml --only lock,design --out $(BUILD)/signoff-lock-top

bench: bench-port bench-top
bench-port:
	signoff run signoff/fec_port.toml --only lock,design,bench --out $(BUILD)/signoff-bench-port
bench-top:
	signoff run signoff/fec_top.toml --only lock,design,bench --out $(BUILD)/signoff-bench-top

# constraints against the placed partition and the synthesized top
early: early-port early-top
early-port: $(PORT_PLACED_DEF)
	signoff run signoff/fec_port.toml --early $(PORT_PLACED_DEF) --out $(BUILD)/signoff-early-port
early-top: $(BUILD)/synth/fec_top/synth.v
	signoff run signoff/fec_top.toml --early $(BUILD)/synth/fec_top/synth.v --out $(BUILD)/signoff-early-top

# continuous integration: the model, both benches with coverage and mutants, the partition's
# flow through global placement with its equivalence proof, early sign-off of both levels, and
# the project's own checks on their bad inputs. The parts are independent, so make -j runs them
# side by side.
ci: ci-model ci-function-port ci-function-top early equiv-placed equiv-top ci-check-cases x-check-port

# the scan shift case damages a copy of the placed netlist, so it waits for the flow
ci-check-cases: $(PORT_PLACED_NETLIST)
	$(MAKE) check-cases

ci-model:
	python3 -m unittest discover -s model -t .

ci-function-port:
	signoff run signoff/fec_port.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-port

ci-function-top:
	signoff run signoff/fec_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-top

# hand-off views of both routed levels, with their manifest
.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Every level from a clean checkout to GDS, the partition with its ECO stage and views and the top
# synthesized against those views, then sign-off of both levels, the project's own checks on the
# layouts and parasitics that sign-off read, and the release bars of both levels. The sign-off runs
# of the two levels, and the checks beside the top's release run, go two at a time. Every part runs
# whatever the others give, and the summary at the end fails when one part failed. The sign-off runs
# record their figures in runs/signoff.csv, which is then committed.
signoff:
	rm -rf $(SIGNOFF_LOGS)
	$(call signoff_step,synthesis,$(MAKE) synth-port)
	$(call signoff_step,fec_port-layout,$(MAKE) fec_port-final fec_port-abstract fec_port-views)
	$(call signoff_step,fec_top-layout,$(MAKE) synth-top fec_top-final fec_top-eco)
	$(call signoff_step,power-sources,$(MAKE) power-sources)
	$(MAKE) -j2 signoff-port-runs signoff-top-run
	$(MAKE) -j2 signoff-checks signoff-top-release
	$(MAKE) signoff-summary

# The top's LVS takes the partition as clean only from the partition's recorded sign-off, and run side
# by side it reached LVS first and stopped with an error, so the top's run waits for that record.
.PHONY: signoff-port-record signoff-port-runs signoff-top-run signoff-top-release
signoff-port-record:
	$(call signoff_step,signoff-fec_port,signoff run signoff/fec_port.toml --record --out $(SIGNOFF_OUT)/fec_port)

signoff-port-runs: signoff-port-record
	$(call signoff_step,release-fec_port,signoff run signoff/fec_port.toml --release --out $(SIGNOFF_OUT)/release-fec_port)

signoff-top-run: signoff-port-record
	$(call signoff_step,signoff-fec_top,signoff run signoff/fec_top.toml --record --out $(SIGNOFF_OUT)/fec_top)

signoff-top-release:
	$(call signoff_step,release-fec_top,signoff run signoff/fec_top.toml --release --out $(SIGNOFF_OUT)/release-fec_top)
