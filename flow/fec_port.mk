PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_BUILD ?= $(PROJECT_DIR)/build/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOORPLAN_DIR = $(LAYOUT_BUILD)/fec_port/floorplan

export DESIGN_NAME = fec_port
export DESIGN_NICKNAME = fec_port
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/fec_port/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth/fec_port/func.sdc

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
# the kit has no -40 C SRAM view, so the fast corner pairs the -55 C one with the -40 C cells
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export CORNERS = slow fast

# floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/port_scan_stitch.tcl

# The placement steps size only for slew and load, so detailed placement ends with a setup repair.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# clock tree
# The stock buffer distance put a repeater every 151 um of each branch (27 levels), so none is set.
# The router's own skew bound, which stops it clocking the SRAMs early on purpose, is set in tools/.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export CLOCK_BALANCE_CELL = sg13g2_buf_4
export CLOCK_SRAM_LEAF_CELL = sg13g2_buf_8
export FLOW_FUNC_SDC ?= $(PROJECT_DIR)/build/synth/fec_port/func.sdc
export FLOW_SHIFT_SDC ?= $(PROJECT_DIR)/build/synth/fec_port/shift.sdc

# repair
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# routing
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
# At 0.3 the global route stayed 6 tracks over at the north-east corner of SRAM B, where every wire
# between the deinterleaver channel and the logic above the SRAMs turns. The detailed router fills it.
export ROUTING_LAYER_ADJUSTMENT = 0.25
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_antennas.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_antennas.tcl
export ANTENNA_CELL = sg13g2_antennanp
export PORT_BUFFER_CELL = sg13g2_buf_4

# last repair on the routed database, with the router's own command in tools/
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.1
export ECO_PREPARE_TCL = $(PROJECT_DIR)/flow/port_test_nets.tcl
export TEST_NET_SLEW_MARGIN = 12

# Decap cells break M1.b next to some cells, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final
export GDS_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
