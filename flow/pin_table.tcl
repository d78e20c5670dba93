# Pin tables from a routed DEF

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh flow/pin_table.tcl DEF FOLDER"
  exit 1
}
lassign $argv def_path folder

# Read the die and the PINS section
set channel [open $def_path r]
set pins {}
set current ""
set in_pins 0
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_left die_bottom die_right die_top]} continue
  if {[regexp {^PINS \d+} $line]} { set in_pins 1; continue }
  if {!$in_pins} continue
  if {[regexp {^END PINS} $line]} break
  if {[regexp {^\s*- (\S+) .*DIRECTION (\w+)} $line -> name direction]} {
    set current $name
    dict set pins $name direction [string tolower $direction]
    dict set pins $name shapes {}
    continue
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    dict with pins $current { lappend shapes [list $layer $x1 $y1 $x2 $y2] }
  }
  if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orientation]} {
    if {$orientation ne "N"} { error "pin $current has orientation $orientation" }
    dict set pins $current origin [list $x $y]
  }
}
close $channel
puts "pin_table: [dict size $pins] pins in [file tail $def_path]"

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Find the edge that each shape touches, and its place along that edge
proc edge_of {box} {
  global die_left die_bottom die_right die_top
  lassign $box left bottom right top
  if {$left <= $die_left} { return [list west [expr {($bottom + $top) / 2}]] }
  if {$right >= $die_right} { return [list east [expr {($bottom + $top) / 2}]] }
  if {$top >= $die_top} { return [list north [expr {($left + $right) / 2}]] }
  if {$bottom <= $die_bottom} { return [list south [expr {($left + $right) / 2}]] }
  return [list inside 0]
}

# Put each pin on a row, and gather the rows of each port
set rows {}
set groups [dict create]
foreach name [lsort -dictionary [dict keys $pins]] {
  set pin [dict get $pins $name]
  lassign [dict get $pin origin] origin_x origin_y
  set port [regsub {\[\d+\]$} $name ""]
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x1 y1 x2 y2
    set box [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
    lassign [edge_of $box] edge along

    # Supply straps run across the core from west to east, and are placed by their centre line
    if {[llength [dict get $pin shapes]] > 1} {
      set edge "west to east"
      set along [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    } else {
      lassign $box left bottom right top
      lappend rows [list $name [dict get $pin direction] $edge $layer \
        [microns [expr {($left + $right) / 2}]] [microns [expr {($bottom + $top) / 2}]] \
        [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]]]
    }
    dict lappend groups $port [list [dict get $pin direction] $edge $layer $along]
  }
}

# Refuse a pin that lies off the die edge
foreach row $rows {
  if {[lindex $row 2] eq "inside"} { error "pin [lindex $row 0] touches no die edge" }
}

# Write every signal pin
file mkdir $folder
set channel [open [file join $folder pins.csv] w]
puts $channel "Pin,Direction,Edge,Layer,x (um),y (um),Width (um),Height (um)"
foreach row $rows { puts $channel [join $row ,] }
close $channel
puts "pin_table: [llength $rows] signal pins written to [file join $folder pins.csv]"

# Write one row a port, with the span of its pins along the edge
set channel [open [file join $folder pin_groups.csv] w]
puts $channel "Port,Pins,Direction,Edge,Layer,From (um),To (um)"
foreach port [lsort -dictionary [dict keys $groups]] {
  set entries [dict get $groups $port]
  set places [lsort -integer [lmap entry $entries { lindex $entry 3 }]]
  set edges [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
  set layers [lsort -unique [lmap entry $entries { lindex $entry 2 }]]
  lassign [lindex $entries 0] direction
  puts $channel [join [list $port [llength $entries] $direction [join $edges " and "] [join $layers " and "] \
    [microns [lindex $places 0]] [microns [lindex $places end]]] ,]
}
close $channel
puts "pin_table: [dict size $groups] ports written to [file join $folder pin_groups.csv]"
