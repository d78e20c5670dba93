# Engineering change on the routed block

set mode $::env(ECO_MODE)

# Write the DEF for extraction
if {$mode eq "def"} {
  read_db $::env(ECO_INPUT)
  write_def $::env(ECO_DEF)
  puts "eco: def: wrote [file tail $::env(ECO_DEF)]"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set reports $::env(ECO_REPORTS)

# Count the markers of a detailed-route report
# A report with lines but no marker in the expected form stops the script, so that a change of format is never read as a clean route.
proc route_markers {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "eco: cannot read the markers of $path"
  }
  return $markers
}

# Read the routed block with its extracted wires
# The slow corner takes the maximum rules and the fast corner the minimum, as sign-off does.
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/evd_ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/evd_ff_n40C_1v95.spef
puts "eco: $mode: read [file tail $::env(ECO_INPUT)] with the SPEF of both corners"

# Report slack and limits
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "eco: %s: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner $setup $hold]
}
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
set antennas [check_antennas -report_file $reports/antennas.txt]
set violations [expr {$setup_ends + $hold_ends + $slews + $loads + $fanouts + $antennas}]
puts "eco: $mode: violations: setup $setup_ends ends, hold $hold_ends ends, slew $slews pins, capacitance $loads pins, fanout $fanouts pins, antenna $antennas nets"
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/setup_ends.txt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format end > $reports/hold_ends.txt
report_checks -corner fast -path_delay min -sort_by_slack -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Check the routed layout for rule violations and open nets
if {$mode eq "check"} {
  drt::check_drc -output_file $reports/drc.rpt
  set markers [route_markers $reports/drc.rpt]
  set opens [expr {[design_is_routed] ? 0 : 1}]
  puts "eco: check: $markers detailed-route violations, [expr {$opens ? "open nets left" : "every net routed"}]"
  set remaining [expr {$violations + $markers + $opens}]
  if {$remaining == 0} {
    puts "eco: check: nothing is violated"
  } else {
    puts "eco: check: $remaining violations remain"
  }
  exit
}

# Pass the database on unchanged when nothing is violated
if {$violations == 0} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  file mtime $::env(ECO_OUTPUT) [clock seconds]
  puts "eco: repair: nothing is violated, so nothing is changed and [file tail $::env(ECO_OUTPUT)] is a copy of [file tail $::env(ECO_INPUT)]"
  exit
}

# Record the cells and wires before the change
set block [ord::get_db_block]
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set shapes [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $shapes
}
set wires_before [wire_shapes $block]
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Repair on the extracted wires
# The router's own options in ECO_SETUP_OPTIONS and ECO_HOLD_OPTIONS keep the other cells where they stand and the logic as it is.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {$slews + $loads + $fanouts > 0} {
  repair_design_helper
}
if {$setup_ends > 0} {
  repair_timing_helper -setup {*}$::env(ECO_SETUP_OPTIONS)
}

# Repair hold with the delay cells alone, as after the clock tree
if {$hold_ends > 0} {
  set buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__clkbuf_*}]
  set_dont_use $buffers
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing_helper -hold {*}$::env(ECO_HOLD_OPTIONS)
  set_dont_use $::env(HOLD_CELLS)
  unset_dont_use $buffers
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
    puts "eco: repair: removed $name ([lindex $entry 0])"
  }
}
foreach inst $added {
  puts "eco: repair: added [$inst getName] ([[$inst getMaster] getName])"
}
foreach inst $resized {
  puts "eco: repair: resized [$inst getName] from [lindex [dict get $cells_before [$inst getName]] 0] to [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts "eco: repair: moved [$inst getName] ([[$inst getMaster] getName])"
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
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: repair: deleted the wires of [dict size $touched] nets"

# Route what was touched
global_route -end_incremental
if {$antennas > 0} {
  repair_antennas -ratio_margin 30
}
set route_options [list -output_drc $reports/drc.rpt -verbose 1]
append_env_var route_options OR_SEED -or_seed 1
detailed_route {*}$route_options
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route {*}$route_options
}
set markers [route_markers $reports/drc.rpt]

# Fill the rows and join the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the change
set rerouted 0
set wires_after [wire_shapes $block]
dict for {name shape} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shape} {
    incr rerouted
  }
}
puts "eco: repair: [llength $added] cells added, [llength $resized] resized, $removed removed, [llength $moved] moved"
puts "eco: repair: $rerouted nets rerouted, $markers detailed-route violations, [check_antennas] antenna nets"
if {![design_is_routed]} {
  puts "eco: repair: open nets left after detailed route"
}
write_db $::env(ECO_OUTPUT)
puts "eco: repair: wrote [file tail $::env(ECO_OUTPUT)]"
