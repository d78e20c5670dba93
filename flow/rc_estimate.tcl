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

# Measure each net's resistive length on each layer and its vias on each cut layer, when asked
# With 1 kohm per micrometre or per via on one layer and none on the others, a net's summed resistance in kilohms is its
# length or via count there. Set the placed-wire values again after each change, because set_wire_rc keeps those it read.
if {[info exists ::env(RC_RESISTANCE)]} {
  set wires {li1 met1 met2 met3 met4 met5}
  set cuts {mcon via via2 via3 via4}
  foreach probe [concat $wires $cuts] {
    foreach layer $wires {
      set_layer_rc -layer $layer -resistance [expr {$layer eq $probe ? 1.0 : 0.0}]
    }
    foreach cut $cuts {
      set_layer_rc -via $cut -resistance [expr {$cut eq $probe ? 1.0 : 0.0}]
    }
    set_wire_rc -signal -layer met1
    set_wire_rc -clock -layer met3
    estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/resistance_$probe.spef
    puts "rc_estimate: wrote $::env(RC_OUT)/resistance_$probe.spef"
  }
}
