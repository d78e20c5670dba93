# Pins at release 1.0's places

# Read each signal pin's layer and shape from release 1.0's abstract
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set shapes [dict create]
set channel [open $::env(PROJECT_DIR)/views/evd.lef r]
set pin ""
set layer ""
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    USE { if {[lindex $words 1] ne "SIGNAL"} { set pin "" } }
    LAYER { set layer [lindex $words 1] }
    RECT { if {$pin ne ""} { dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]] } }
    OBS { set pin "" }
  }
}
close $channel

# Give each port release 1.0's shape, exactly, and fix it for the later steps
# The pin table's centres are rounded to 1 nm, and pins placed from them stood off the manufacturing grid.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} { utl::error FLW 923 "port $name has no place in release 1.0's abstract" }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  }
  $bpin setPlacementStatus FIRM
  dict unset shapes $name
}
if {[dict size $shapes]} { utl::error FLW 922 "release 1.0's pins [dict keys $shapes] are not ports of this netlist" }
utl::info FLW 924 "[llength [$block getBTerms]] ports, their signal pins at release 1.0's places"
