# First global route of the clock-tree database, with its congestion

set results $::env(CONGESTION_RESULTS)
set out $::env(CONGESTION_OUT)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Read the corners and the placed tree
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $macro
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $macro
read_db $results/4_cts.odb
read_sdc $results/4_cts.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
source $::env(PROJECT_DIR)/flow/global_route.tcl

# Route as the flow does, and keep the overflowing edges, the placement and the routes
pin_access
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 30 -verbose -allow_congestion
write_def $out/4_cts.def
write_global_route_segments $out/segments.txt
puts "congestion_route: wrote congestion.rpt, 4_cts.def and segments.txt in $out"
