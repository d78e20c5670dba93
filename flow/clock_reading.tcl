# Clock tree reading of a routed layout

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $macro
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $macro
read_db $::env(CLOCK_DATABASE)

# Time the built trees on the flow's own constraints and extraction
read_sdc $::env(CLOCK_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_PARASITICS)

source $::env(PROJECT_DIR)/flow/clock_report.tcl
clock_report $::env(CLOCK_STAGE)
