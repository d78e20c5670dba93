#!/bin/sh
# Equivalence job for the placed netlist
set -e
kit=$(realpath "$2")
hints=$(realpath "$3")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'evd'
verilog_design2_top: 'evd'
liberty_files: ['$cells', '$kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib']
mode: replace
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
ignored_cells: [sky130_fd_sc_hd__tapvpwrvgnd_1]
hints: ['$hints']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-600}
report_json: 'equiv.json'
JOB
