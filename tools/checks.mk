KIT_CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CELL_WRAPPER_MODELS := $(filter-out tb/models/RM_%,$(wildcard tb/models/*.v))
SCAN_SIMULATION := $(SIMULATOR) sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads 4

.PHONY: x-check x-check-port x-check-top x-check-case scan-shift scan-shift-port scan-shift-top scan-shift-case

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
