# Memory clock gates and their latency

# List each macro clock pin with its gate, the gate's clock net, and the pin's latency at every corner
proc memory_clock_report {stage} {
  set channel [open $::env(REPORTS_DIR)/${stage}_memory_clocks.txt w]
  set corners [lmap scene [sta::scenes] { $scene name }]
  set block [ord::get_db_block]
  puts $channel "macro_pin gate buffers gate_clock_net gate_to_pin_um [join [lmap corner $corners { string cat latency_ $corner _ns }]] [join [lmap corner $corners { string cat gate_to_pin_ $corner _ns }]]"
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
      # Walk back from the pin through any clock buffer to the gate
      set net [[$inst findITerm $pin] getNet]
      set wire [clock_wire_length $net]
      set gate ""
      set buffers {}
      while {$gate eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CTS_BUF_LIST)} {
          set gate $driver
          break
        }
        lappend buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
        set wire [expr {$wire + [clock_wire_length $net]}]
      }
      if {$gate eq "" || [[$gate getMaster] getName] ni $::env(CLOCK_GATE_CELLS)} {
        puts $channel "[$inst getName]/$pin ungated"
        utl::warn FLW 966 "$stage: [$inst getName]/$pin has no clock gate"
        continue
      }
      set gate_name [string map {\\ {}} [$gate getName]]
      set latencies {}
      set delays {}
      foreach corner $corners {
        set at_pin [clock_arrival [get_pins [$inst getName]/$pin] clk $corner]
        set at_gate [clock_arrival [get_pins [$gate getName]/CLK] clk $corner]
        if {$at_pin eq "" || $at_gate eq ""} {
          lappend latencies unclocked
          lappend delays unclocked
          continue
        }
        lappend latencies [format %.3f $at_pin]
        lappend delays [format %.3f [expr {$at_pin - $at_gate}]]
      }
      puts $channel [format "%s/%s %s %d %s %.0f %s %s" [$inst getName] $pin $gate_name [llength $buffers] \
        [[[$gate findITerm CLK] getNet] getName] $wire [join $latencies] [join $delays]]
      incr count
    }
  }
  close $channel
  utl::info FLW 967 "$stage: $count macro clock pins with their gates in ${stage}_memory_clocks.txt"
}
