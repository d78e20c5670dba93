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

# Let the tree keep 0.3 ns of skew and place its buffers up to 600 um apart
# With release 1.0's settings the tree builder held back its whole skew limit of 0.2 ns for what routing may add and
# balanced every free register to the slowest gated branch: the mean latency at ss_100C_1v60 came out 3.76 ns at the
# tree, 0.6 ns over what the chip balances to. With these two it came out 3.14 ns on the same placement. Neither
# setting moves the latency one way on every placement, so they were chosen from trials (run low-power-1).
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 0.3 -distance_between_buffers 600

# Pins
# Release 3.0's abstract must equal release 1.0's pin for pin, so each pin takes its shape from release 1.0's abstract
# instead of a place that the pin placer chooses from this netlist.
export PINS_TCL = $(PROJECT_DIR)/flow/low_power/pins.tcl
