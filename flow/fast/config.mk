# Erzurum-EVD release 4.0 layout settings: release 3.0's function at 100 MHz, in release 1.0's outline
# Every setting of release 3.0 holds unless it is set again below. Its files stay unchanged, so that releases 1.0 to
# 3.0 still equal their committed digests.

include $(dir $(lastword $(MAKEFILE_LIST)))../low_power/config.mk

# Constraints at the 10.0 ns main clock
export SDC_FILE = $(PROJECT_DIR)/flow/fast/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Clock tree
# Release 3.0's hooks, with setup repaired to a margin after the tree and after global routing
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/fast/clock_tree.tcl
export REPAIR_SETUP_MARGIN ?= 0.5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/fast/global_route.tcl
