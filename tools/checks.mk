KIT_CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CELL_WRAPPER_MODELS := $(filter-out tb/models/RM_%,$(wildcard tb/models/*.v))
SCAN_SIMULATION := $(SIMULATOR) sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads 4

.PHONY: x-check x-check-port x-check-top x-check-case scan-shift scan-shift-port scan-shift-top scan-shift-case \
        latency-final latency-final-port latency-final-top latency-final-case phase-offset-case \
        minimal-reset-case

# The simulator starts every register unknown. Its exit status counts every $error, the RTL's own
# assertions included, and the bench's last line must say that the outputs were known.
xcheck_files = rm -rf $(3) && mkdir -p $(3) && \
  printf '%s\n' $(abspath $(2) $(SRAM_MODELS) $(CELL_WRAPPER_MODELS) tb/xcheck_$(1)_tb.sv) > $(3)/files.f
xcheck_simulate = cd $(2) && timeout 600 $(SIMULATOR) sim -f files.f --top xcheck_$(1)_tb --seed 1 --threads 4 \
  > simulation.log 2>&1; status=$$?; grep -E '^(ERROR|FATAL|xcheck|XCHECK)' simulation.log | head -40; \
  test $$status -eq 0 && grep -q '^XCHECK PASS' simulation.log

x-check: x-check-port x-check-top

x-check-port x-check-top: x-check-%:
	$(call xcheck_files,$*,$(RTL_SOURCES),$(CHECKS)/xcheck/$*)
	$(call xcheck_simulate,$*,$(CHECKS)/xcheck/$*)

# scan chains of the stitched netlists in shift mode, from unknown register contents
SCAN_PORT_NETLIST ?= $(PORT_CHECK_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_CHECK_NETLIST)

scan-shift: scan-shift-port scan-shift-top

scan-shift-port:
	python3 scripts/scan_shift.py --netlist $(SCAN_PORT_NETLIST) --top fec_port --kit-models $(KIT_CELL_MODELS) \
	  --models $(SRAM_MODELS) --simulator "$(SCAN_SIMULATION)" --output $(CHECKS)/scan/fec_port

scan-shift-top: $(filter $(CHECKS)/%,$(SCAN_TOP_NETLIST))
	python3 scripts/scan_shift.py --netlist $(SCAN_PORT_NETLIST) $(SCAN_TOP_NETLIST) --top fec_top \
	  --kit-models $(KIT_CELL_MODELS) --models $(SRAM_MODELS) --simulator "$(SCAN_SIMULATION)" \
	  --output $(CHECKS)/scan/fec_top

# The fixed-latency runs of both benches on the routed netlists, the top with its four partitions. The
# cells take the same models as in the scan shift check.
LATENCY_PORT_NETLIST ?= $(BUILD)/flow/fec_port/results/ihp-sg13g2/fec_port/base/6_final.v
LATENCY_TOP_NETLIST ?= $(BUILD)/flow/fec_top/results/ihp-sg13g2/fec_top/eco/6_final.v
LATENCY_SIMULATION := $(SIMULATOR) sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads 3 --build-threads 3 \
  --seed 1
latency_final = python3 scripts/latency_final.py --netlist $(1) --bench tb/fec_tb_pkg.sv tb/$(2)_tb.sv --top $(2)_tb \
  --plusargs $(3) --figures $(4) --kit-models $(KIT_CELL_MODELS) --models $(SRAM_MODELS) \
  --simulator "$(LATENCY_SIMULATION)" --output $(5)

latency-final: latency-final-port latency-final-top

latency-final-port:
	$(call latency_final,$(LATENCY_PORT_NETLIST),fec_port,+test=latency,partition_latency_cycles,$(CHECKS)/latency/fec_port)

latency-final-top:
	$(call latency_final,$(LATENCY_PORT_NETLIST) $(LATENCY_TOP_NETLIST),fec_top,+test=workload,\
	  decoded_symbols_per_cycle top_latency_clk_half,$(CHECKS)/latency/fec_top)

# bad inputs: an RTL copy with one reset taken out, partition netlists with a chain cut or its scan enable open
x-check-case:
	rm -rf $(CHECKS)/cases/xcheck && mkdir -p $(CHECKS)/cases/xcheck
	cp -r rtl $(CHECKS)/cases/xcheck/rtl
	patch -s -d $(CHECKS)/cases/xcheck -p0 < tests/cases/xcheck/unreset_dn_valid.patch
	$(call xcheck_files,port,$(addprefix $(CHECKS)/cases/xcheck/,$(RTL_SOURCES)),$(CHECKS)/cases/xcheck/port)
	$(call expect_failure,($(call xcheck_simulate,port,$(CHECKS)/cases/xcheck/port)),$(CHECKS)/cases/xcheck/port.log,\
	  x-check,tests/cases/xcheck/unreset_dn_valid.expected)

scan-shift-case:
	mkdir -p $(CHECKS)/cases/scan_shift
	for case in broken_chain scan_enable_open; do \
	  sed -f tests/cases/scan_shift/$$case.sed $(SCAN_PORT_NETLIST) > $(CHECKS)/cases/scan_shift/$$case.v || exit 1; \
	  cmp -s $(SCAN_PORT_NETLIST) $(CHECKS)/cases/scan_shift/$$case.v && { echo "scan shift: $$case.sed changed nothing"; exit 1; }; \
	  $(call expect_failure,python3 scripts/scan_shift.py --netlist $(CHECKS)/cases/scan_shift/$$case.v --top fec_port \
	    --kit-models $(KIT_CELL_MODELS) --models $(SRAM_MODELS) --simulator "$(SCAN_SIMULATION)" \
	    --output $(CHECKS)/cases/scan_shift/$$case,$(CHECKS)/cases/scan_shift/$$case.log,scan shift $$case,\
	    tests/cases/scan_shift/$$case.expected); \
	done

# The partition's netlist with the delineator's dn_valid register stuck at 0, so no byte leaves. The
# placed netlist serves, as for the scan cases, because CI stops the flow after placement.
LATENCY_CASE_NETLIST ?= $(PORT_CHECK_NETLIST)

latency-final-case:
	mkdir -p $(CHECKS)/cases/latency_final
	sed -f tests/cases/latency_final/stuck_dn_valid.sed $(LATENCY_CASE_NETLIST) > $(CHECKS)/cases/latency_final/stuck_dn_valid.v
	cmp -s $(LATENCY_CASE_NETLIST) $(CHECKS)/cases/latency_final/stuck_dn_valid.v && \
	  { echo "latency final: stuck_dn_valid.sed changed nothing"; exit 1; }; \
	$(call expect_failure,$(call latency_final,$(CHECKS)/cases/latency_final/stuck_dn_valid.v,fec_port,+test=latency,\
	  partition_latency_cycles,$(CHECKS)/cases/latency_final/stuck_dn_valid),$(CHECKS)/cases/latency_final/stuck_dn_valid.log,\
	  latency final stuck_dn_valid,tests/cases/latency_final/stuck_dn_valid.expected)

# The partition bench with div_phase one clk_sym cycle ahead of clk_half and clk_qtr, so every phase-gated
# capture is a cycle off. The bench's own checks fail too, so the case asks for the crossing assertions'
# messages, which the summary lists once each with their count and the scope that printed them, after
# the count of errors that came before the offset. The error limit is lifted so that the run reaches the
# first delivered codewords.
PHASE_OFFSET_CASE = $(CHECKS)/cases/phase_offset
phase_offset_simulate = cd $(1) && timeout 900 $(SIMULATOR) sim -f files.f --top $(2) --seed 1 --threads 4 \
  $(3) +error_limit=1000000 > simulation.log 2>&1; status=$$?; \
  grep -E '^(div_phase runs|reset pins fall)' simulation.log; \
  awk '/^div_phase runs/{exit} /^ERROR: /{count++} END{print "errors before div_phase runs ahead: " count + 0}' simulation.log; \
  awk '/^ERROR: /{if (message != "") print message; message = $$0; sub(/^ERROR: [^ ]*: /, "", message); next} \
    /Scope: /{if (message != "") print $$NF ": " message; message = ""} END{if (message != "") print message}' \
    simulation.log | sort | uniq -c | sort -rn; \
  grep -m5 '^ERROR [0-9]' simulation.log; grep '^BENCH' simulation.log; \
  test $$status -eq 0 && grep -q '^BENCH PASS' simulation.log

phase-offset-case:
	rm -rf $(PHASE_OFFSET_CASE) && mkdir -p $(PHASE_OFFSET_CASE)
	printf '%s\n' $(abspath $(RTL_SOURCES) $(SRAM_MODELS) $(CELL_WRAPPER_MODELS) tb/fec_tb_pkg.sv tb/fec_port_tb.sv) \
	  > $(PHASE_OFFSET_CASE)/files.f
	$(call expect_failure,($(call phase_offset_simulate,$(PHASE_OFFSET_CASE),fec_port_tb,+test=crossings +phase_offset=1)),\
	  $(PHASE_OFFSET_CASE).log,phase offset,tests/cases/phase_offset/ahead_one_cycle.expected)

# The top's bench from a power-up reset of exactly eight clk_sym edges, then with div_phase a cycle ahead
# in every partition and at the top. The divider and the reset registers start from a random state, so
# that the forwarded clocks show the divider's phase before the reset. Only module clock_reset starts so,
# and the rest starts unknown as in the other runs. The random start keeps the initial values of the
# assertions' arming registers. The alignments run one after another, and each reports its outcome.
MINIMAL_RESET_CASE = $(CHECKS)/cases/minimal_reset
MINIMAL_RESET_ALIGNMENTS ?= 0 1 2 3

minimal-reset-case:
	rm -rf $(MINIMAL_RESET_CASE) && mkdir -p $(MINIMAL_RESET_CASE)
	printf '%s\n' $(abspath $(RTL_SOURCES) $(SRAM_MODELS) $(CELL_WRAPPER_MODELS) tb/fec_tb_pkg.sv tb/fec_top_tb.sv \
	  tb/fec_top_phase_ahead.sv) > $(MINIMAL_RESET_CASE)/files.f
	failed=0; \
	for alignment in $(MINIMAL_RESET_ALIGNMENTS); do \
	  mkdir -p $(MINIMAL_RESET_CASE)/alignment_$$alignment; \
	  cp $(MINIMAL_RESET_CASE)/files.f $(MINIMAL_RESET_CASE)/alignment_$$alignment/files.f; \
	  ($(call expect_failure,($(call phase_offset_simulate,$(MINIMAL_RESET_CASE)/alignment_$$alignment,fec_top_tb,\
	    +test=minimal_reset +reset_alignment=$$alignment --two-state=random:1 --two-state-module clock_reset)),\
	    $(MINIMAL_RESET_CASE)/alignment_$$alignment.log,minimal reset alignment $$alignment,\
	    tests/cases/minimal_reset/alignment_$$alignment.expected)) || failed=1; \
	done; \
	test $$failed -eq 0

check-cases: phase-offset-case minimal-reset-case
