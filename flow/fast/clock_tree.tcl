# Clock tree preparation of release 4.0

# Repair setup after the tree with a margin
# The tree and the wires then cost less of the placed slack, and the routed block needs no sizing step after routing.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)

source $::env(PROJECT_DIR)/flow/low_power/clock_tree.tcl
