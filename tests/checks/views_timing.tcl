# Port timing of the block or its model

set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set views $::env(VIEWS_DIR)
puts "views_timing: $side at $corner"

# Read the corner's cells, the macro and the block or the top around its model
# The constraints name the macro's cells, so the top reads its view too.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
if {$side eq "model"} {
  read_liberty $views/evd_$corner.lib
  read_verilog $::env(VIEWS_TOP)
  link_design views_top
} else {
  read_verilog $views/evd.v
  link_design evd
}

# Apply the port constraints of the mode
# The model is written without derates, so neither side gets them. Port
# delays count from the clock edge at the port, because the top has no
# registers to take a mean arrival from.
read_sdc $::env(VIEWS_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# Read the parasitics after the loads, which a later set_load would miss
if {$side eq "block"} {
  read_spef $views/evd_$corner.spef
}

# Record each port's worst setup and hold slack
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report [open $::env(VIEWS_REPORT) w]
set data_inputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $report "clock $name"
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  }
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack none
    }
    lappend slacks $slack
  }
  puts $report "port $name [get_property $port direction] [join $slacks]"
}

# Count the paths from a data input straight to an output
set through [find_timing_paths -from $data_inputs -to [all_outputs] -unconstrained -path_delay min_max -group_path_count 1000]
puts $report "port_to_port [llength $through]"
close $report
puts "views_timing: $side at $corner: [llength $data_inputs] data inputs, [llength $through] paths from an input to an output"
