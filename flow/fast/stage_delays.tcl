# Stage delays of a placed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set out $::env(STAGE_DELAYS_OUT)

# Read the placed block with its constraints
read_db $::env(STAGE_DELAYS_INPUT)
read_sdc $::env(STAGE_DELAYS_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "stage_delays: read [file tail $::env(STAGE_DELAYS_INPUT)] with [llength [get_cells *]] instances"

# Keep the worst path to each endpoint of the main clock and of the recovery checks
report_checks -corner slow -path_delay max -path_group clk -group_path_count 6000 -endpoint_path_count 1 \
  -digits 3 > $out/clk_paths.txt
report_checks -corner slow -path_delay max -path_group asynchronous -group_path_count 200 -endpoint_path_count 1 \
  -digits 3 > $out/recovery_paths.txt
puts "stage_delays: worst setup slack [format %.3f [worst_slack -max -corner slow]] ns at the slow corner"

# Keep the ports' and the memories' read paths apart, since few of them reach the worst endpoints
report_checks -corner slow -path_delay max -from [all_inputs] -group_path_count 200 -endpoint_path_count 1 \
  -digits 3 > $out/input_paths.txt
report_checks -corner slow -path_delay max -to [all_outputs] -group_path_count 200 -endpoint_path_count 1 \
  -digits 3 > $out/output_paths.txt
set memories [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
report_checks -corner slow -path_delay max -from $memories -group_path_count 400 -endpoint_path_count 1 \
  -digits 3 > $out/read_paths.txt
puts "stage_delays: wrote the paths of [llength $memories] memories, the inputs and the outputs"
