# Hold cell taken out of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed block with its extracted wires
read_db $::env(CASE_INPUT)
read_sdc $::env(CASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CASE_SPEF_DIR)/evd_ss_100C_1v60.spef
read_spef -corner fast $::env(CASE_SPEF_DIR)/evd_ff_n40C_1v95.spef
puts "eco-case: read [file tail $::env(CASE_INPUT)]"

# Find the delay cell whose own delay most exceeds the hold slack through it
set block [ord::get_db_block]
set chosen NULL
set least 1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(HOLD_CELLS)} continue
  if {[llength [[[$inst findITerm X] getNet] getBTerms]] > 0} continue
  set output [get_pins [$inst getName]/X]
  set delay [expr {[get_property $output arrival_min] - [get_property [get_pins [$inst getName]/A] arrival_min]}]
  set margin [expr {[get_property $output slack_min] - $delay}]
  if {$margin < $least} {
    set least $margin
    set slack [get_property $output slack_min]
    set chosen $inst
  }
}
if {$chosen eq "NULL" || $least >= 0} {
  error "eco-case: no delay cell holds a path that would miss hold without it"
}
set name [$chosen getName]
set master [[$chosen getMaster] getName]
set input [[$chosen findITerm A] getNet]
set output [[$chosen findITerm X] getNet]
report_checks -through [get_pins $name/X] -path_delay min -corner fast -digits 3 > $::env(CASE_REPORTS)/planted_path.txt

# Join the loads to the cell's input net and delete the cell
global_route -start_incremental
set loads {}
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $chosen} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input
}
odb::dbInst_destroy $chosen
odb::dbNet_destroy $output
odb::dbWire_destroy [$input getWire]
puts [format "eco-case: took out %s (%s), with %.3f ns of hold slack through it and %.3f ns expected without it" \
  $name $master $slack $least]
puts "eco-case: joined the [llength $loads] loads of its output to [$input getName]"

# Route the joined net and fill the gap
global_route -end_incremental
set route_options [list -output_drc $::env(CASE_REPORTS)/plant_drc.rpt -verbose 1]
append_env_var route_options OR_SEED -or_seed 1
detailed_route {*}$route_options
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(CASE_OUTPUT)
puts "eco-case: wrote [file tail $::env(CASE_OUTPUT)]"
