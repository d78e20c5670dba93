# Global route settings of release 4.0

# Repair setup after global routing with the margin of the clock tree's repair
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)

source $::env(PROJECT_DIR)/flow/global_route.tcl
