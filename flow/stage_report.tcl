# Timing report of a flow stage

proc stage_report {stage {parasitics -placement}} {
  set prefix $::env(REPORTS_DIR)/${stage}
  estimate_parasitics $parasitics

  # Record worst and total slack over both corners
  report_worst_slack -max -digits 3 > ${prefix}_setup_wns.txt
  report_tns -max -digits 3 > ${prefix}_setup_tns.txt
  report_worst_slack -min -digits 3 > ${prefix}_hold_wns.txt
  report_tns -min -digits 3 > ${prefix}_hold_tns.txt
  set summary ""
  foreach kind {setup_wns setup_tns hold_wns hold_tns} {
    append summary "$kind [lindex [read_file ${prefix}_${kind}.txt] end] "
  }
  set channel [open ${prefix}_summary.txt w]
  puts $channel [string trim $summary]
  close $channel

  # Keep the worst paths and the electrical misses
  report_checks -corner slow -path_delay max -group_path_count 100 -format end > ${prefix}_setup_ends.txt
  report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > ${prefix}_setup_paths.txt
  report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 > ${prefix}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
  check_setup -verbose > ${prefix}_check_setup.txt

  # Sum the worst clk endpoints by unit, for the owners of the logic
  report_checks -corner slow -path_delay max -path_group clk -group_path_count 3000 -format end > ${prefix}_clk_ends.txt
  set units [dict create]
  foreach line [split [read_file ${prefix}_clk_ends.txt] \n] {
    if {![regexp {^([^./\[ ]+)\S*\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> unit slack]} continue
    if {![dict exists $units $unit]} { dict set units $unit [list $slack 0] }
    dict set units $unit [list [lindex [dict get $units $unit] 0] [expr {[lindex [dict get $units $unit] 1] + 1}]]
  }
  set channel [open ${prefix}_units.txt w]
  puts $channel "unit worst_slack_ns endpoints_of_3000_worst"
  dict for {unit entry} $units { puts $channel "$unit [join $entry { }]" }
  close $channel
  utl::info FLW 950 "$stage: $summary"
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}
