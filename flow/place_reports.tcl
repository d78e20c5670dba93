# Placement results

source $::env(PROJECT_DIR)/flow/stage_report.tcl
stage_report 3_6_place

# Join the supplies of every cell that repair added, then write the placed design for sign-off's early check
global_connect
write_def $::env(RESULTS_DIR)/3_6_place.def
