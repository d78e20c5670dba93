# Constraints that release 4.0's layout works to

# Time the functional mode at 100 MHz, with the scan inputs free so that shift paths get hold repair too
set scan_inputs_free 1
source $::env(PROJECT_DIR)/constraints/fast/func.sdc
