# Erzurum-EVD layout settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = evd
export PLATFORM = sky130hd
export NUM_CORES = 8

# Technology set-up made at build time
export KIT_DIR ?= $(PROJECT_DIR)/build/flow/kit
include $(KIT_DIR)/cells.mk
export CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export MACRO_LEF = $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export MACRO_LIB = $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIB)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_LIB)

# Cells kept out of the logic
# Reserve the delay cells for hold repair, which frees them for its own step only.
export DONT_USE_CELLS += $(KIT_BARRED_CELLS) $(KIT_HOLD_CELLS)
export HOLD_CELLS = $(KIT_HOLD_CELLS)
export CLOCK_TREE_CELLS = $(KIT_CLOCK_TREE_CELLS)
export SCAN_CELLS = $(KIT_SCAN_CELLS)

# Netlist and constraints
export FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/evd.v
export SDC_FILE = $(PROJECT_DIR)/flow/flow.sdc

# Floorplan
export CORE_UTILIZATION_TARGET = 46
export CORE_ASPECT = 2
export CORE_MARGIN_X = 10.12
export CORE_MARGIN_Y = 10.88
export MACRO_CHANNEL = 60
export MACRO_HALO = 5
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PINS_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/power_grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl

# Per-layer parasitics of the estimates, fitted to extraction (make rc-correlation)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.60
# Place without timing-driven buffering, which added about 2,800 buffers for 0.014 ns more setup slack after placement (run place-3).
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/place_reports.tcl
export SCAN_CHAINS_MAIN = 8
export SCAN_CHAINS_RING = 1
export TNS_END_PERCENT = 100

# Clock tree
# Build the tree from clkbuf_4 and larger. Given clkbuf_1 and clkbuf_2, the tree builder padded short branches with chains of them, which cost a level and about 0.6 ns of latency at the slow corner (run cts-2).
export CTS_BUF_LIST = $(filter %clkbuf_4 %clkbuf_8 %clkbuf_16,$(KIT_CLOCK_TREE_CELLS))
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} $(CLOCK_TREE_OPTIONS)
export FLOW_SDC = $(SDC_FILE)
export CLOCK_GATE_CELLS = $(KIT_CLOCK_GATES)
export MACRO_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export HOLD_SLACK_MARGIN = 0.05

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route and fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export USE_FILL = 1
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
