# Repair, antennas and reports after global route

# Repair design rules and setup on the global routes
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup

# Repair hold
source $::env(PROJECT_DIR)/flow/hold_repair.tcl
repair_hold_with_delay_cells

# Legalize the new cells and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair antennas with a margin, since the router's later passes move wires again
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.txt

# Report the stage
source $::env(PROJECT_DIR)/flow/stage_report.tcl
stage_report 5_1_grt -global_routing
