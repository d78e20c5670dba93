# Setup margin of the last change on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set reports $::env(TUNE_REPORTS)
set margin $::env(TUNE_SETUP_MARGIN)

# Read the routed block with its extracted wires
read_db $::env(TUNE_INPUT)
read_sdc $::env(TUNE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TUNE_SPEF_DIR)/evd_ss_100C_1v60.spef
read_spef -corner fast $::env(TUNE_SPEF_DIR)/evd_ff_n40C_1v95.spef
set block [ord::get_db_block]
puts "eco_tune: read [file tail $::env(TUNE_INPUT)] with the SPEF of both corners"

# Report the paths under the margin before the change
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco_tune: %s: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
report_slack before
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/setup_ends_before.txt
report_checks -corner slow -path_delay max -group_path_count 4 -endpoint_path_count 1 -sort_by_slack \
  -fields {cap slew fanout} -digits 3 > $reports/setup_paths_before.txt

# Read the cells of the last change, which alone may move or change size
set changed [dict create]
set channel [open $::env(TUNE_CHANGED) r]
foreach name [split [read $channel] "\n"] {
  if {$name ne "" && [$block findInst $name] ne "NULL"} { dict set changed $name 1 }
}
close $channel
puts "eco_tune: [dict size $changed] cells of the last change may move or change size"

# Record the cells and wires before the change
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [list [$wire length] [$wire count]]
  }
}

# Hold every other cell, and every net that no cell of the change drives or loads
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set free 1
      break
    }
  }
  if {!$free || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Size and buffer the cells of the change for the margin
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again -skip_buffer_removal -verbose
report_slack "after sizing"

# Buffer the nets whose slew the larger cells broke
# Larger inputs on the cones of release 1.1 left up to 0.79 ns of slew against the limit of 0.75 ns.
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design_helper
  report_slack "after slew repair"
}

# Repair hold at the fast corner with the delay cells alone, as after the clock tree
if {[sta::endpoint_violation_count min] > 0} {
  set buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__clkbuf_*}]
  set_dont_use $buffers
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -skip_cell_moves -skip_placing_again -hold_missed_only
  set_dont_use $::env(HOLD_CELLS)
  unset_dont_use $buffers
}

# Release the held cells and nets
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Sort the cells into added, removed, resized and moved
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    lappend resized $inst
  } elseif {[dict get $cells_before $name] ne $now} {
    lappend moved $inst
  }
}
set removed 0
dict for {name entry} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts "eco_tune: removed $name ([lindex $entry 0])"
  }
}
foreach inst $added {
  puts "eco_tune: added [$inst getName] ([[$inst getMaster] getName])"
}
foreach inst $resized {
  puts "eco_tune: resized [$inst getName] from [lindex [dict get $cells_before [$inst getName]] 0] to [[$inst getMaster] getName]"
}
foreach inst $moved {
  set name [$inst getName]
  puts "eco_tune: moved $name ([[$inst getMaster] getName])[expr {[dict exists $changed $name] ? "" : ", a held cell"}]"
}

# Delete the wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_tune: deleted the wires of [dict size $touched] nets"

# Route what was touched
global_route -end_incremental
set route_options [list -output_drc $reports/drc.rpt -verbose 1]
append_env_var route_options OR_SEED -or_seed 1
detailed_route {*}$route_options
if {[check_antennas] > 0} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_options
}
set channel [open $reports/drc.rpt r]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# Fill the rows and join the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the change
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [list [$wire length] [$wire count]]} {
    incr rerouted
  }
}
puts "eco_tune: [llength $added] cells added, [llength $resized] resized, $removed removed, [llength $moved] moved"
puts "eco_tune: $rerouted nets rerouted, $markers detailed-route violations, [check_antennas] antenna nets"
if {![design_is_routed]} {
  puts "eco_tune: open nets left after detailed route"
}
write_db $::env(TUNE_OUTPUT)
puts "eco_tune: wrote [file tail $::env(TUNE_OUTPUT)]"
