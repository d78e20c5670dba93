# Scan chains, then free the unit regions of run compact-5

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Drop the unit regions once global placement has used them, so that repair, the clock tree and legalization may
# place cells anywhere; the feed-through fences stay.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if {![string match unit_* [$group getName]]} continue
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 917 "$released unit regions released after global placement"
