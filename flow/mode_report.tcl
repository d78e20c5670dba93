# Placed slack in both modes

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $macro
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $macro
read_db $::env(MODE_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

# Time the mode with ideal clocks and wires estimated from placement, as the flow does at this stage
read_sdc $::env(PROJECT_DIR)/constraints/$::env(MODE_NAME).sdc
estimate_parasitics -placement
puts "mode_report: $::env(MODE_NAME), ideal clocks, worst of the slow and fast corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
