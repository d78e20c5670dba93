# Functional ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set reports $::env(ECO_REPORTS)

read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco_patch: read [file tail $::env(ECO_INPUT)]"

# Record the cells, pins and wires before the change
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

# Edits of the patch
set added {}
set touched [dict create]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco_patch: no cell $name" }
  return $inst
}

proc find_net {name kind} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} { error "eco_patch: no net $name" }
    set net [odb::dbNet_create $block $name]
  }
  dict set ::touched $name $net
  return $net
}

proc move_pin {iterm net} {
  set before [$iterm getNet]
  if {$before ne "NULL"} {
    dict set ::touched [$before getName] $before
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_cell {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco_patch: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
}

proc eco_connect {name pin net_name kind} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_patch: $name has no pin $pin" }
  move_pin $iterm [find_net $net_name $kind]
}

proc eco_port {name net_name kind} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set before [$bterm getNet]
  dict set ::touched [$before getName] $before
  $bterm disconnect
  $bterm connect [find_net $net_name $kind]
}

# Put a new flop into a chain between a flop and its successor, a flop or the scan output's buffer
proc eco_stitch {name after successor} {
  set flop [find_inst $name]
  set previous [[[find_inst $after] findITerm Q] getNet]
  move_pin [$flop findITerm SCD] $previous
  dict set ::touched [$previous getName] $previous
  set next [find_inst $successor]
  set input [$next findITerm SCD]
  if {$input eq "NULL"} { set input [$next findITerm A] }
  move_pin $input [[$flop findITerm Q] getNet]
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
  }
  odb::dbInst_destroy $inst
}

# Apply the patch inside an incremental global route
global_route -start_incremental
source $::env(ECO_PATCH)
set removed_nets 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed_nets
  }
}
puts "eco_patch: patch applied, [llength $added] cells added, $removed_nets emptied nets removed"

# Legalize the new cells alone, every other cell locked where it stands
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Sort the cells into added, removed and moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed 0
dict for {name entry} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts "eco_patch: removed $name ([lindex $entry 0])"
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco_patch: added %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $moved {
  puts "eco_patch: moved $name"
}

# Delete the wires of every net whose pins changed or moved
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_patch: deleted the wires of [dict size $touched] nets"

# Route the touched nets
global_route -end_incremental
set route_options [list -output_drc $reports/drc.rpt -verbose 1]
append_env_var route_options OR_SEED -or_seed 1
detailed_route {*}$route_options
set antennas [check_antennas -report_file $reports/antennas.txt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_options
  set antennas [check_antennas -report_file $reports/antennas.txt]
}
set channel [open $reports/drc.rpt r]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# Fill the rows again and join the supplies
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
puts "eco_patch: [llength $added] cells added, $removed removed, [llength $moved] moved"
puts "eco_patch: $rerouted nets rerouted, $markers detailed-route violations, $antennas antenna nets"
if {![design_is_routed]} {
  puts "eco_patch: open nets left after detailed route"
}
write_db $::env(ECO_OUTPUT)
puts "eco_patch: wrote [file tail $::env(ECO_OUTPUT)]"
