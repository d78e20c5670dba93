# Pre-route parasitics at global route

set results $::env(RC_RESULTS)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $results/5_1_grt.odb
read_sdc $results/5_1_grt.sdc
set_propagated_clock [all_clocks]

# Estimate every net from its global route with the per-layer values that the flow uses
source $::env(RC_VALUES)
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/estimate.spef
puts "rc_estimate: wrote $::env(RC_OUT)/estimate.spef with the values of $::env(RC_VALUES)"

# Measure each net's global-route length on each layer
# With 1 fF/um on one layer and none on the others, a net's capacitance in femtofarads is its length there in micrometres.
set layers {met1 met2 met3 met4}
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1e-3 : 0.0}]
  }
  estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/length_$layer.spef
  puts "rc_estimate: wrote $::env(RC_OUT)/length_$layer.spef"
}
