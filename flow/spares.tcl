# Spare cells on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set reports $::env(SPARES_REPORTS)

read_db $::env(SPARES_INPUT)
read_sdc $::env(SPARES_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spares: read [file tail $::env(SPARES_INPUT)]"

# Cells of one group, by kind and count
# Every input is tied low, so each flop is held in reset with its clock still.
set group_cells {
  inv_2 2
  buf_4 1
  nand2_2 2
  nor2_2 2
  a21oi_2 1
  o21ai_2 1
  xnor2_2 1
  mux2_2 1
  sdfrtp_1 2
}
set groups $::env(SPARES_GROUPS)
set focus_groups $::env(SPARES_FOCUS_GROUPS)
set columns 16
set rows 8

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

# Read the cells that the last change added
set changed [dict create]
set channel [open $::env(SPARES_CHANGED) r]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} { dict set changed $name 1 }
}
close $channel

# Count logic cells and focus cells in each tile of the core
# The focus cells are the flops of the QR core, the job sequencer, the configuration crossing and the ring node, and
# the cells of the last change.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set tile_w [expr {double([$core dx]) / $columns}]
set tile_h [expr {double([$core dy]) / $rows}]
set tiles [expr {$columns * $rows}]
for {set tile 0} {$tile < $tiles} {incr tile} {
  set logic($tile) {}
  set focus($tile) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {__(tapvpwrvgnd|decap|fill|diode)} [$master getName]]} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, int(($x - $core_x) / $tile_w))}]
  set row [expr {min($rows - 1, int(($y - $core_y) / $tile_h))}]
  set tile [expr {$row * $columns + $column}]
  lappend logic($tile) [list $x $y]
  set name [$inst getName]
  if {[dict exists $changed $name] || [regexp {^u_(qr_core|job_sequencer|config_sync|ring_node)\.} $name]} {
    lappend focus($tile) [list $x $y]
  }
}

# Share a number of groups among the tiles in proportion to a weight, by largest remainder
proc share {weights total} {
  set sum 0
  foreach weight $weights { incr sum $weight }
  set counts {}
  set remainders {}
  set given 0
  set index 0
  foreach weight $weights {
    set exact [expr {double($total) * $weight / $sum}]
    lappend counts [expr {int($exact)}]
    lappend remainders [list $index [expr {$exact - int($exact)}]]
    incr given [expr {int($exact)}]
    incr index
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$total - $given - 1}]] {
    lset counts [lindex $entry 0] [expr {[lindex $counts [lindex $entry 0]] + 1}]
  }
  return $counts
}

# Centres of a tile's groups: split its cells by x into equal strips and take the mean of each
proc centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set size [llength $sorted]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set sum_x 0
    set sum_y 0
    foreach point [lrange $sorted $first $last] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set members [expr {$last - $first + 1}]
    lappend result [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
  }
  return $result
}

# Place the groups
set logic_weights {}
set focus_weights {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend logic_weights [llength $logic($tile)]
  lappend focus_weights [llength $focus($tile)]
}
set logic_counts [share $logic_weights [expr {$groups - $focus_groups}]]
set focus_counts [share $focus_weights $focus_groups]
set plan {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  set count [expr {[lindex $logic_counts $tile] + [lindex $focus_counts $tile]}]
  if {$count == 0} continue
  set points $logic($tile)
  if {[lindex $focus_counts $tile] > 0} {
    set points [concat $points $focus($tile) $focus($tile) $focus($tile)]
  }
  foreach centre [centres $points $count] {
    lappend plan [list $tile {*}$centre]
  }
}

# Free stretches of each row, from the cells that stand in it
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
set boxes {}
foreach inst [$block getInsts] {
  lappend boxes [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
}
foreach box $boxes {
  for {set y [expr {[$box yMin] - ([$box yMin] - $core_y) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set free [dict create]
set stretches 0
dict for {y rows} $rows_by_y {
  set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set row_free {}
  foreach row $rows {
    set box [$row getBBox]
    set start [$box xMin]
    foreach cell $cells {
      lassign $cell left right
      if {$right <= $start || $left >= [$box xMax]} continue
      if {$left > $start} { lappend row_free [list $start $left [$row getOrient]] }
      set start [expr {max($start, $right)}]
    }
    if {$start < [$box xMax]} { lappend row_free [list $start [$box xMax] [$row getOrient]] }
  }
  dict set free $y $row_free
  incr stretches [llength $row_free]
}
puts "spares: $stretches free stretches in [dict size $rows_by_y] rows"

# Put a cell into the nearest free stretch that holds it, with sites to spare on each side, and take them
proc take_place {width x y spare} {
  global free site_width row_height core_x core_y
  set need [expr {$width + 2 * $spare * $site_width}]
  set home [expr {$y - ($y - $core_y) % $row_height}]
  set best {}
  for {set step 0} {$step < 80} {incr step} {
    set row_y [expr {$home + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $row_height}]
    if {$best ne "" && abs($row_y - $y) > [lindex $best 0]} break
    if {![dict exists $free $row_y]} continue
    set index 0
    foreach stretch [dict get $free $row_y] {
      lassign $stretch start end orient
      if {$end - $start >= $need} {
        set left [expr {min(max($x - $need / 2, $start), $end - $need)}]
        set left [expr {$left - ($left - $core_x) % $site_width}]
        if {$left < $start} { incr left $site_width }
        if {$left + $need <= $end} {
          set cost [expr {abs($left + $need / 2 - $x) + abs($row_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $index $left]
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} { error "spares: no free place for a cell of width $width near $x $y" }
  lassign $best cost row_y index left
  set row_free [dict get $free $row_y]
  lassign [lindex $row_free $index] start end orient
  dict set free $row_y [lreplace $row_free $index $index [list $start $left $orient] [list [expr {$left + $need}] $end $orient]]
  return [list [expr {$left + $spare * $site_width}] $row_y $orient]
}

# Create each group in the free sites nearest its centre, the largest cells first, its inputs on its own tie cell
global_route -start_incremental
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set added {}
set tie_nets {}
set chosen [dict create]
set group 0
set report [open $reports/spares.txt w]
foreach entry $plan {
  lassign $entry tile x y
  set prefix [format "spare_%02d" $group]
  set low [odb::dbNet_create $block ${prefix}_lo]
  lappend tie_nets $low
  set members [list [list conb_1 ${prefix}_tie]]
  foreach {kind count} $group_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $kind ${prefix}_${kind}_$index]
    }
  }
  set sized {}
  foreach member $members {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $member 0]]
    if {$master eq "NULL"} { error "spares: no master sky130_fd_sc_hd__[lindex $member 0]" }
    lappend sized [list [$master getWidth] $master [lindex $member 1]]
  }
  foreach member [lsort -integer -decreasing -index 0 $sized] {
    lassign $member width master name
    set inst [odb::dbInst_create $block $master $name]
    lassign [take_place $width $x $y [expr {$master eq $tie_master ? 1 : 0}]] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set chosen $name [list $left $bottom]
    if {$master eq $tie_master} {
      [$inst findITerm LO] connect $low
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
  }
  puts $report [format "%s tile %d centre %.2f %.2f" $prefix $tile [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr group
}

# Legalize the spares from the chosen places, every other cell locked where it stands
# check_placement passes on the chosen places, but the legalizer takes a few of them for illegal, and a later
# legalization would then move locked cells of release 1.0 beside them. It carries those spares elsewhere here instead.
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
set shifted 0
set farthest 0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $chosen [$inst getName]] left bottom
  set distance [expr {double(abs($x - $left) + abs($y - $bottom)) / $dbu}]
  if {$distance > 0} { incr shifted }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "spares: the legalizer moved %d spares from their chosen places, the farthest by %.1f um" $shifted $farthest]
set spans [dict create]
foreach inst $added {
  set group [join [lrange [split [$inst getName] _] 0 1] _]
  set box [$inst getBBox]
  if {![dict exists $spans $group]} {
    dict set spans $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $spans $group] left bottom right top
  dict set spans $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
set widest 0
set tallest 0
dict for {group span} $spans {
  lassign $span left bottom right top
  set widest [expr {max($widest, $right - $left)}]
  set tallest [expr {max($tallest, $top - $bottom)}]
}
puts [format "spares: each group lies within %.1f um by %.1f um" [expr {double($widest) / $dbu}] [expr {double($tallest) / $dbu}]]

# Keep repair away from the spares and their ties
foreach inst $added {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Route the tie nets on met1 and met2
set_routing_layers -signal met1-met2
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list -output_drc $reports/drc.rpt -verbose 1]
append_env_var route_options OR_SEED -or_seed 1
detailed_route {*}$route_options
set antennas [check_antennas -report_file $reports/antennas.txt]
set channel [open $reports/drc.rpt r]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the spares and the change
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "spares: moved $name"
  }
}
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
dict for {kind count} $kinds {
  puts "spares: $count $kind"
}
set layers [dict create]
foreach net $tie_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "spares: [$net getName] has no wire"
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict incr layers [[$decoder getLayer] getName]
    }
  }
}
puts "spares: tie net paths by layer: $layers"
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] ne [list [$wire length] [$wire count]]} {
    incr rerouted
  }
}
puts "spares: [llength $added] cells added in [llength $plan] groups, $moved other cells moved"
puts "spares: $rerouted existing nets rerouted, $markers detailed-route violations, $antennas antenna nets"
if {![design_is_routed]} {
  puts "spares: open nets left after detailed route"
}
write_db $::env(SPARES_OUTPUT)
puts "spares: wrote [file tail $::env(SPARES_OUTPUT)]"
