# Worst setup paths under both sets of parasitics

set results $::env(RC_RESULTS)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $results/6_final.v
link_design evd
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]

# Read slack, start, end and data delay from each path of a report, leaving out recovery checks
proc report_paths {arguments} {
  with_output_to_variable text [concat report_checks $arguments -path_delay max -format full -digits 4 -no_line_splits]
  set paths {}
  foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {[string match "*recovery check*" $block]} continue
    set pins [regexp -all -inline -line {^\s+[-0-9.]+\s+([-0-9.]+) [\^v] (\S+)} $block]
    if {![regexp {([-0-9.]+)\s+clock network delay} $block -> launch] || [llength $pins] < 6} continue
    set start [lindex $pins 2]
    if {$start eq "input"} { set start [lindex $pins 5] }
    regexp {([-0-9.]+)\s+data arrival time} $block -> arrival
    regexp {([-0-9.]+)\s+slack} $block -> slack
    lappend paths [list $slack $start [lindex $pins end] [format %.4f [expr {$arrival - $launch}]]]
  }
  return $paths
}

# Find a pin or a port by name
proc object {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} { set found [get_ports -quiet $name] }
  return $found
}

# Find the 100 worst paths with extracted wires
read_spef $::env(RC_OUT)/extracted.spef
set paths [lrange [lsort -real -index 0 [report_paths {-group_path_count 150}]] 0 99]
puts "rc_paths: [llength $paths] paths timed with extracted wires"

# Time the same paths with the estimates of global route
read_spef $::env(RC_OUT)/estimate.spef
set channel [open $::env(RC_OUT)/paths.csv w]
puts $channel "startpoint,endpoint,extracted_ns,extracted_slack_ns,estimated_ns,estimated_slack_ns"
foreach entry $paths {
  lassign $entry slack start end delay
  set estimated [lindex [report_paths [list -from [object $start] -to [object $end]]] 0]
  puts $channel "$start,$end,$delay,$slack,[lindex $estimated 3],[lindex $estimated 0]"
}
close $channel
puts "rc_paths: wrote $::env(RC_OUT)/paths.csv"
