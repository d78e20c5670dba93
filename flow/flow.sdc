# Constraints that the layout works to

# Time the functional mode, with the scan inputs free so that shift paths get hold repair too
set scan_inputs_free 1
source $::env(PROJECT_DIR)/constraints/func.sdc
