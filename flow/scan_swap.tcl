# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Pair every flop of the kit with its scan twin of the same drive
set twins [dict create]
foreach scan_cell $::env(SCAN_CELLS) {
  if {![regexp {^sky130_fd_sc_hd__s(df\w+)$} $scan_cell -> plain]} continue
  set plain_master [$db findMaster sky130_fd_sc_hd__$plain]
  set scan_master [$db findMaster $scan_cell]
  if {$plain_master ne "NULL" && $scan_master ne "NULL"} {
    dict set twins sky130_fd_sc_hd__$plain $scan_master
  }
}

# Replace each flop by its twin, on the same nets and under the same name
set swapped 0
set kinds [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [dict get $twins $master_name] ${name}__scan]

  # Keep the twin in its flop's group, so that a fenced flop stays fenced
  set group [$inst getGroup]
  if {$group ne "NULL"} { $group addInst $twin }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  # Close each flop on itself until the chains are stitched, so that no input floats in between.
  [$twin findITerm SCE] connect $scan_enable
  set output [[$twin findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}__q]
    [$twin findITerm Q] connect $output
  }
  [$twin findITerm SCD] connect $output
  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr kinds $master_name
  incr swapped
}
dict for {kind count} $kinds { utl::info FLW 930 "$count x $kind swapped" }
utl::info FLW 931 "$swapped flops swapped for scan flops"
