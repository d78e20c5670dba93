# Clock latency and skew

# Find the registers that a macro clock pin's port talks to, by the timer's graph
proc macro_port_registers {macro clock_pin} {
  set patterns [dict get {clk0 {din0* addr0* csb0} clk1 {dout1* addr1* csb1}} $clock_pin]
  set found {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $macro/$pattern] {
      if {[get_property $pin direction] eq "output"} {
        set ends [get_fanout -from $pin -endpoints_only -levels 12]
      } else {
        set ends [get_fanin -to $pin -startpoints_only -levels 12]
      }
      foreach end $ends {
        if {[get_property $end is_port]} continue
        set inst [$end instance]
        if {[get_property $inst is_macro] || [get_property $inst ref_name] in $::env(CLOCK_GATE_CELLS)} continue
        lappend found [get_full_name $inst]
      }
    }
  }
  return [lsort -unique $found]
}

# Read the early and late arrival of a clock's rising edge at a pin, and give their middle
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Average a list
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Measure a net's wire, routed or else by its pins' bounding box
proc clock_wire_length {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire ne "NULL"} { return [expr {double([$wire getLength]) / $dbu}] }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / $dbu}]
}

# Walk a clock's tree level by level from its port, through buffers, inverters and clock gates
# Each level gives its nets, driving cells, wire lengths and the late arrival at the drivers' outputs. Each sink
# is keyed by its timer name, without the database's escapes, and holds "depth gated x y leaf_net".
proc clock_tree_levels {channel clock corner sinks_name} {
  upvar $sinks_name sinks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set frontier [list [list [[$block findBTerm $clock] getNet] 0 0]]
  set level 0
  puts $channel "level nets cells wire_mean_um wire_max_um wire_sum_um arrival_min_ns arrival_max_ns"
  while {[llength $frontier]} {
    set next {}
    set masters [dict create]
    set lengths {}
    set arrivals {}
    foreach entry $frontier {
      lassign $entry net depth gated
      lappend lengths [clock_wire_length $net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
          dict incr masters [string map {sky130_fd_sc_hd__ {}} $master]
          set time [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $clock $corner]
          if {$time ne ""} { lappend arrivals $time }
          continue
        }
        if {$master in $::env(CLOCK_TREE_CELLS)} {
          # Skip the router's antenna loads, whose outputs are left open
          set output [[$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]] getNet]
          if {$output ne "NULL"} { lappend next [list $output [expr {$depth + 1}] $gated] }
        } elseif {$master in $::env(CLOCK_GATE_CELLS)} {
          lappend next [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] 1]
        } else {
          lassign [$inst getLocation] x y
          dict set sinks [string map {\\ {}} [$inst getName]] [list $depth $gated [expr {$x / $dbu}] [expr {$y / $dbu}] [$net getName]]
        }
      }
    }
    if {![dict size $masters]} { dict set masters port 1 }
    if {![llength $arrivals]} { set arrivals 0.0 }
    set cells [join [lmap {master count} $masters { string cat $master : $count }] ,]
    puts $channel [format "%d %d %s %.0f %.0f %.0f %.3f %.3f" $level [llength $frontier] $cells [mean $lengths] \
      [tcl::mathfunc::max {*}$lengths] [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    set frontier $next
    incr level
  }
}

proc clock_report {stage} {
  set channel [open $::env(REPORTS_DIR)/${stage}_clock.txt w]
  set corners [lmap scene [sta::scenes] { $scene name }]
  set block [ord::get_db_block]

  # Sum the latency of every register clock pin, by clock and corner
  puts $channel "clock corner sinks least_ns mean_ns most_ns spread_ns"
  set latency [dict create]
  foreach clock {clk ring_clk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$pin instance]
      if {[get_property $inst is_macro] || [get_property $inst ref_name] in $::env(CLOCK_GATE_CELLS)} continue
      foreach corner $corners {
        set time [clock_arrival $pin $clock $corner]
        if {$time ne ""} { dict set latency $clock $corner [get_full_name $inst] $time }
      }
    }
    foreach corner $corners {
      if {![dict exists $latency $clock $corner]} continue
      set values [dict values [dict get $latency $clock $corner]]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set line [format "%s %s %d %.3f %.3f %.3f %.3f" $clock $corner [llength $values] $least [mean $values] $most [expr {$most - $least}]]
      puts $channel $line
      utl::info FLW 970 "$stage: $line"
    }
  }

  # Find the registers on port paths, as sign-off does
  set port_registers {}
  set budgeted {cov_* res_* feed_in* feed_out* ring_in* ring_out* scan_in* scan_out*}
  foreach pin [get_fanout -from [get_ports -quiet $budgeted -filter "direction == input"] -endpoints_only] {
    lappend port_registers [get_full_name [$pin instance]]
  }
  foreach pin [get_fanin -to [get_ports -quiet $budgeted -filter "direction == output"] -startpoints_only] {
    lappend port_registers [get_full_name [$pin instance]]
  }
  set port_registers [lsort -unique $port_registers]

  # Measure how far they lie from their clock's mean
  puts $channel "\nclock corner port_registers worst_from_mean_ns register"
  foreach clock {clk ring_clk} {
    foreach corner $corners {
      set times [dict get $latency $clock $corner]
      set average [mean [dict values $times]]
      set worst 0.0
      set worst_name ""
      set count 0
      foreach name $port_registers {
        if {![dict exists $times $name]} continue
        incr count
        set offset [expr {[dict get $times $name] - $average}]
        if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $name }
      }
      set line [format "%s %s %d %+.3f %s" $clock $corner $count $worst $worst_name]
      puts $channel $line
      utl::info FLW 971 "$stage: port registers $line"
    }
  }

  # Compare each macro clock pin with the registers at its port
  puts $channel "\nmacro_pin corner latency_ns port_registers_ns offset_ns"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
      set name "[$inst getName]/$pin"
      set registers [macro_port_registers [$inst getName] $pin]
      foreach corner $corners {
        set time [clock_arrival [get_pins $name] clk $corner]
        set near [lmap register $registers {
          if {![dict exists $latency clk $corner $register]} continue
          dict get $latency clk $corner $register
        }]
        if {$time eq "" || ![llength $near]} { puts $channel "$name $corner unclocked"; continue }
        set line [format "%s %s %.3f %.3f %+.3f" $name $corner $time [mean $near] [expr {$time - [mean $near]}]]
        puts $channel $line
      }
    }
  }

  # Read the clk tree level by level at the slow corner
  puts $channel "\nclk tree at the slow corner, level 0 being the port's net"
  set sinks [dict create]
  clock_tree_levels $channel clk slow sinks

  # Split the register latency by clock gate and by depth
  set groups [dict create]
  dict for {name time} [dict get $latency clk slow] {
    if {![dict exists $sinks $name]} continue
    lassign [dict get $sinks $name] depth gated
    dict lappend groups [expr {$gated ? "gated" : "free"}] $time
    dict lappend groups "depth_$depth" $time
  }
  puts $channel "\nregisters count least_ns mean_ns most_ns"
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts $channel [format "%s %d %.3f %.3f %.3f" $group [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }

  # List the earliest and latest registers with their place in the tree
  set ordered [lsort -real -stride 2 -index 1 [dict get $latency clk slow]]
  puts $channel "\nregister latency_ns depth gated x_um y_um leaf_net"
  foreach {name time} [concat [lrange $ordered 0 19] [lrange $ordered end-19 end]] {
    if {![dict exists $sinks $name]} continue
    lassign [dict get $sinks $name] depth gated x y net
    puts $channel [format "%s %.3f %d %d %.0f %.0f %s" $name $time $depth $gated $x $y $net]
  }

  # Add the timer's own skew between related registers
  foreach check {-setup -hold} {
    with_output_to_variable text [list report_clock_skew $check -digits 3]
    puts $channel "\n$text"
  }
  close $channel
}
