# Hold repair with delay cells

# Repair hold with the delay cells alone, which the cell lists keep for this step
proc repair_hold_with_delay_cells {} {
  set buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__clkbuf_*}]
  set_dont_use $buffers
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing_helper -hold
  set_dont_use $::env(HOLD_CELLS)
  unset_dont_use $buffers
}
