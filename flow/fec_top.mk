PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_BUILD ?= $(PROJECT_DIR)/build/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PARTITION_VIEWS ?= $(LAYOUT_BUILD)/fec_port/views
PARTITION_GDS ?= $(LAYOUT_BUILD)/fec_port/results/ihp-sg13g2/fec_port/base/6_final.gds
PARTITION_DIR = $(abspath $(PARTITION_VIEWS))
FLOORPLAN_DIR = $(LAYOUT_BUILD)/fec_top/floorplan

export DESIGN_NAME = fec_top
export DESIGN_NICKNAME = fec_top
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/fec_top/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth/fec_top/func.sdc

# the partition enters as its abstract, with a timing view for each corner
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PARTITION_DIR)/fec_port.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(abspath $(PARTITION_GDS))
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PARTITION_DIR)/fec_port_slow.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PARTITION_DIR)/fec_port_typ.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PARTITION_DIR)/fec_port_fast.lib
export CORNERS = slow fast

# floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/top_floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/top_scan_stitch.tcl

# The placement steps size only for slew and load, so detailed placement ends with a setup repair.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# clock tree
# The builder makes the top's own trees only. The partitions hang on a trunk of placed buffers, and
# every tree is then delayed to one register arrival, again on the routed wires.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/top_cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/top_cts_repair.tcl
export FLOW_FUNC_SDC ?= $(PROJECT_DIR)/build/synth/fec_top/func.sdc
export FLOW_SHIFT_SDC ?= $(PROJECT_DIR)/build/synth/fec_top/shift.sdc

# repair
# Each repair at 0.1 ns put in over 2,000 hold buffers, half of them for the margin alone, and
# crowded the SRAM channels.
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
# Sign-off's extraction takes 1.12 times the flow's capacitance at the slow corner, and six pins
# ended over the slew limit and two over the capacitance limit, so the repairs keep 20% off the
# capacitance limit. Under the 0.6 ns edge limit, with 20% off it as well, the repairs put in about
# 4,200 more buffers than at release 1.0 and the port buffer channels overflowed, so the edges keep
# the 12% that the sign-off's extraction needs.
export SLEW_MARGIN = 12
export CAP_MARGIN = 20

# routing
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.3
# The repairs after global routing put in 3,700 hold buffers against misses that the tree stage had
# mended and a one-corner timer does not see, and their wires overflowed the strip under the buffer
# SRAMs. Timing is repaired after the tree and again on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/top_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/top_route_balance.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_antennas.tcl
export ANTENNA_CELL = sg13g2_antennanp
export PORT_BUFFER_CELL = sg13g2_buf_4

# last repair on the routed database, with the router's own command in tools/, after the trees are
# balanced on the extracted wires
# At 0.05 ns of hold margin, sign-off's extraction left six endpoints up to 0.03 ns short. The router's
# extraction gives the long, weakly driven nets of the output path about 10% less capacitance than the
# sign-off's, and one path that met by 0.21 ns in the flow missed by 0.45 ns at sign-off, so the
# routed repair aims at 0.7 ns of setup slack.
export ECO_PREPARE_TCL = $(PROJECT_DIR)/flow/top_routed_balance.tcl
export ECO_SETUP_MARGIN = 0.7
# With the 12% of the placement repairs, the sign-off found 23 pins over 0.6 ns at the slow corner,
# up to 0.77 ns. On the routed wires a buffer crowds no channel, so this repair keeps 25% off.
export ECO_SLEW_MARGIN = 25
export ECO_HOLD_MARGIN = 0.1

# ECO after the final report, on the sign-off's extraction of the routed layout (flow/top_eco.tcl).
# Its timing is that of the sign-off for every net that keeps its wires; a new or rerouted net is
# estimated until it is routed, so setup keeps 0.08 ns and edges and loads 5%. Hold is repaired only
# where it misses: with 0.04 ns asked for where the worst end had 0.032 ns, the repair put in 1,169
# buffers.
export FINAL_ECO_SETUP_MARGIN = 0.08
export FINAL_ECO_SLEW_MARGIN = 5
export FINAL_ECO_CAP_MARGIN = 5
export FINAL_ECO_HOLD_MARGIN = 0.0
# a partition output whose net adds more than this to its pin gets a buffer, 10% inside the 20 fF of
# the partition's set_load budget
export FINAL_ECO_PARTITION_LOAD = 0.018
# a clock buffer whose registers all come this much after the mean of its clock is made stronger
export FINAL_ECO_LATE_LEAF = 0.2
# spare groups are added where a point of the rows is farther than this from one, the reach that the
# spare step plans for
export FINAL_ECO_SPARE_REACH = 144
# the sign-off's capacitance at the slow corner against the extraction rules' nominal one
export FINAL_ECO_SLOW_CAPACITANCE = 1.12
export FINAL_ECO_ROUTED_SLEW_MARGIN = 2

# Decap cells break M1.b next to some cells, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final
export GDS_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
