# Scan chains, then lift the band relief of run compact-4

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage; incr removed }
}
utl::info FLW 917 "$removed partial blockages removed after global placement"
