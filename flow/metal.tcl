# Metal-only change on the spares

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set reports $::env(METAL_REPORTS)

read_db $::env(METAL_INPUT)
read_sdc $::env(METAL_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "metal: read [file tail $::env(METAL_INPUT)]"

# Pins that take the inverse of their net, by bit of ROTATION_LIMIT
# Bits 0, 6, 8 and 9 are stored inverted in the ring register and the main domain's copy. The write data enters the
# ring register's hold mux inverted, the read mux takes the stored bit inverted, and the job sequencer's copy at
# matrix start takes it inverted. The hold feedback, the held word, the scan path and the copy between the two
# stored forms stay as they are.
set inversions {
  0 write eco_cell_53 A1
  6 write eco_cell_58 B2
  8 write eco_cell_60 B2
  9 write eco_cell_410 B1
  0 read eco_cell_117 B2
  6 read eco_cell_160 B2
  8 read eco_cell_254 B2
  9 read eco_cell_170 B2
  0 copy {u_job_sequencer.rotation_limit[0]$_DFF_P_} D
  6 copy {u_job_sequencer.rotation_limit[6]$_DFF_P_} D
  8 copy {u_job_sequencer.rotation_limit[8]$_DFF_P_} D
  9 copy {u_job_sequencer.rotation_limit[9]$_DFF_P_} D
}

# Pins that take their net through a spare buffer, for slew
# The first route of the change left the read data of ring_out_data[8] at 0.753 ns of slew at ss_100C_1v60, against
# the limit of 0.75 ns (0.744 ns in release 1.2), because the new wires beside it raised its coupling. A spare buf_4
# now drives the flop's input, so that the weak gate before it drives only the short wire to the buffer.
set buffered {
  {u_ring_node.ring_out_data[8]$_DFF_PP0_} D
}

# Record the cells, their connections and the wires before the change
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
set special_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    set count 0
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
    dict set special_before [$net getName] $count
  }
}

# Centre of a pin, or of its cell when the pin has no shape
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# List the spare inverters and buffers, each still on its tie
set free_spares [dict create inv_2 {} buf_4 {}]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(inv_2|buf_4)_\d+$} [$inst getName] -> kind]} {
    dict lappend free_spares $kind $inst
  }
}
puts "metal: [llength [dict get $free_spares inv_2]] spare inverters, [llength [dict get $free_spares buf_4]] spare buffers"
set work {}
foreach {bit path inst_name pin_name} $inversions {
  lappend work [list $bit $path $inst_name $pin_name inv_2]
}
foreach {inst_name pin_name} $buffered {
  lappend work [list - slew $inst_name $pin_name buf_4]
}

# Put a spare in front of each pin
# The spare that makes the shortest path from the net's driver through the spare to the pin is taken.
global_route -start_incremental
set touched [dict create]
set used {}
set index 0
set table [open $reports/spares_used.txt w]
puts $table "# bit path pin spare master x_um y_um driver_to_spare_um spare_to_pin_um old_net new_net tie_net"
foreach item $work {
  lassign $item bit path inst_name pin_name kind
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "metal: no cell $inst_name" }
  set load [$inst findITerm $pin_name]
  if {$load eq "NULL"} { error "metal: no pin $inst_name/$pin_name" }
  set net [$load getNet]
  if {$net eq "NULL"} { error "metal: $inst_name/$pin_name is not connected" }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { error "metal: net [$net getName] has no driver" }
  set driver_at [pin_centre $driver]
  set load_at [pin_centre $load]
  set best {}
  foreach spare [dict get $free_spares $kind] {
    set at [pin_centre [$spare findITerm A]]
    set cost [expr {[distance $driver_at $at] + [distance $at $load_at]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $spare $at]
    }
  }
  if {$best eq ""} { error "metal: no spare $kind left for $inst_name/$pin_name" }
  lassign $best cost spare spare_at
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $spare]

  # Cut the spare from its tie and join it between the net and the pin
  set input [$spare findITerm A]
  set output [$spare findITerm [expr {$kind eq "buf_4" ? "X" : "Y"}]]
  set tie [$input getNet]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
  $load disconnect
  set new_net [odb::dbNet_create $block "metal_net_$index"]
  $input connect $net
  $output connect $new_net
  $load connect $new_net
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
  foreach changed [list $net $new_net $tie] {
    dict set touched [$changed getName] $changed
  }
  lappend used $spare
  lassign [$spare getLocation] x y
  puts $table [format "%s %s %s/%s %s %s %.2f %.2f %.1f %.1f %s %s %s" $bit $path $inst_name $pin_name [$spare getName] \
    [[$spare getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double([distance $driver_at $spare_at]) / $dbu}] [expr {double([distance $spare_at $load_at]) / $dbu}] \
    [$net getName] [$new_net getName] [$tie getName]]
  set label [expr {$bit eq "-" ? $path : "bit $bit $path"}]
  puts [format "metal: %s: %s/%s through %s, %.1f um from the driver and %.1f um from the pin" $label \
    $inst_name $pin_name [$spare getName] [expr {double([distance $driver_at $spare_at]) / $dbu}] \
    [expr {double([distance $spare_at $load_at]) / $dbu}]]
  incr index
}
close $table

# Delete the wires of every net whose pins changed
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: deleted the wires of [dict size $touched] nets"

# Route them on met1 to met4 alone, so that met5 and its vias stay
set_routing_layers -signal met1-met4
global_route -end_incremental
set route_options [list -output_drc $reports/drc.rpt -verbose 1]
append_env_var route_options OR_SEED -or_seed 1
detailed_route {*}$route_options
set antennas [check_antennas -report_file $reports/antennas.txt]
set channel [open $reports/drc.rpt r]
set text [read $channel]
close $channel
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "metal: cannot read the markers of $reports/drc.rpt"
}

# Compare the cells, supplies and wires with those before
set added 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    puts "metal: added $name"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed_cells
    puts "metal: changed $name"
  }
}
set removed 0
dict for {name entry} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts "metal: removed $name"
  }
}
set special_changed 0
dict for {name count} $special_before {
  set net [$block findNet $name]
  set now 0
  foreach swire [$net getSWires] {
    incr now [llength [$swire getWires]]
  }
  if {$now != $count} {
    incr special_changed
    puts "metal: supply net $name changed"
  }
}
set rerouted 0
set wires_after [wire_shapes $block]
dict for {name shape} $wires_after {
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] ne $shape} {
    incr rerouted
  }
}

# Count the signal wires by layer, since met5 must hold none
set layers [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict incr layers [[$decoder getLayer] getName]
    }
  }
}
puts "metal: signal wire paths by layer: $layers"

# List every spare, used or left, by region of the core
set core [$block getCoreArea]
set region_w [expr {double([$core dx]) / 4}]
set region_h [expr {double([$core dy]) / 2}]
set inventory [open $reports/spares_inventory.txt w]
puts $inventory "# spare master x_um y_um region state"
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]]} continue
  set box [$inst getBBox]
  set column [expr {min(3, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $region_w))}]
  set row [expr {min(1, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $region_h))}]
  set state [expr {[lsearch -exact $used $inst] >= 0 ? "used" : "left"}]
  lassign [$inst getLocation] x y
  puts $inventory [format "%s %s %.2f %.2f r%d%d %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $row $column $state]
}
close $inventory

puts "metal: [llength $used] spares used, $added cells added, $removed removed, $changed_cells changed in master, place or orientation"
puts "metal: $rerouted existing nets rerouted, $special_changed supply nets changed, $markers detailed-route violations, $antennas antenna nets"
if {![design_is_routed]} {
  puts "metal: open nets left after detailed route"
}
if {$added + $removed + $changed_cells + $special_changed > 0} {
  error "metal: the change reached the cells or the supplies"
}
write_db $::env(METAL_OUTPUT)
puts "metal: wrote [file tail $::env(METAL_OUTPUT)]"
