# Erzurum-EVD release 3.0 layout settings: release 1.3's function with gated memory clocks, in release 1.0's outline
# Every setting of release 1.0 holds unless it is set again below. Its file stays unchanged, so that releases 1.0 to
# 2.0 still equal their committed digests.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Clock tree
# Release 1.0's hooks take every macro clock pin off the tree and hang it on a buffer of its own, which would leave
# the memory clock gates driving nothing. These hooks take the gates off instead and put each on the input net of the
# nearest leaf buffer, in the place of the macro's clock buffer.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/low_power/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/low_power/clock_tree_repair.tcl

# Pins
# Release 3.0's abstract must equal release 1.0's pin for pin, so each pin takes its shape from release 1.0's abstract
# instead of a place that the pin placer chooses from this netlist.
export PINS_TCL = $(PROJECT_DIR)/flow/low_power/pins.tcl
