# Technology set-up from the installed kit

set out [lindex $argv 0]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro sky130_sram_1kbyte_1rw1r_32x256_8
file mkdir $out

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# List the cells of the kit
set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)} [read_file $cell_lib]]
set names {}
foreach {line name} $cells { lappend names $name }
set names [lsort -unique $names]
puts "platform: [llength $names] cells in [file tail $cell_lib]"

proc matching {names patterns} {
    set found {}
    foreach name $names {
        foreach pattern $patterns {
            if {[string match sky130_fd_sc_hd__$pattern $name]} { lappend found $name; break }
        }
    }
    return $found
}

# Sort the cells into lists
set barred [matching $names {probe_* probec_* lpflow_*}]
set clock_tree [matching $names {clkbuf_* clkinv_*}]
set hold [matching $names {dlygate4sd* dlymetal6s* clkdlybuf4s*}]
set scan [matching $names {sdf* sedf*}]
set enable_flops [matching $names {edf*}]
set clock_gates [matching $names {dlclkp_* sdlclkp_*}]
set physical [matching $names {diode_* decap_* fill_* tapvpwrvgnd_* macro_sparecell}]

# Write the lists for make
set text ""
append text "KIT_BARRED_CELLS := $barred\n"
append text "KIT_CLOCK_TREE_CELLS := $clock_tree\n"
append text "KIT_HOLD_CELLS := $hold\n"
append text "KIT_SCAN_CELLS := $scan\n"
append text "KIT_ENABLE_FLOPS := $enable_flops\n"
append text "KIT_CLOCK_GATES := $clock_gates\n"
append text "KIT_PHYSICAL_CELLS := $physical\n"
write_file $out/cells.mk $text
foreach {list_name} {barred clock_tree hold scan enable_flops clock_gates physical} {
    write_file $out/$list_name.txt "[join [set $list_name] \n]\n"
    puts "platform: [llength [set $list_name]] cells in $list_name.txt"
}

# Give every macro input an antenna gate area, which the kit's LEF leaves out, so that the router protects the nets into the macro.
set lef [read_file $kit/sky130_sram_macros/lef/$macro.lef]
set lef [regsub -all {(DIRECTION INPUT ;\n)} $lef "\\1      ANTENNAGATEAREA 0.06 ;\n"]
set pins [regexp -all {ANTENNAGATEAREA} $lef]
write_file $out/$macro.lef $lef
puts "platform: antenna gate area on $pins macro inputs"

# Drop the macro's 0.04 ns pin slew limit, which no cell meets at the slow corner. The constraints set the limit that the flow works to.
set lib [read_file $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib]
set limits [regexp -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $lib]
set lib [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $lib ""]
write_file $out/${macro}_TT_1p8V_25C.lib $lib
puts "platform: $limits macro pin slew limits removed"

# Take met5 out of the metal fill rules, since met5 carries the power straps and is otherwise left to the chip
set rules [read_file $::env(FLOW_HOME)/platforms/sky130hd/fill.json]
set start [string first {"met5"} $rules]
set comma [string last , $rules $start]
set depth 0
for {set index [string first \{ $rules $start]} {$index < [string length $rules]} {incr index} {
    set char [string index $rules $index]
    if {$char eq "\{"} { incr depth } elseif {$char eq "\}"} { incr depth -1; if {$depth == 0} break }
}
write_file $out/fill.json [string replace $rules $comma $index ""]
puts "platform: fill rules for met1 to met4"

# Stream each metal's fill to the kit's fill layer (datatype 28 of its mask layer), which the stock layer map leaves out
set fill_layers {met1 36 met2 41 met3 34 met4 51 met5 59}
set mapping ""
foreach {layer number} $fill_layers { append mapping "'$layer.FILL : $number/28';" }
set tech [read_file $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt]
set mapped [regsub {layer_map\('areaid} $tech "layer_map($mapping'areaid" tech]
write_file $out/sky130hd.lyt $tech
puts "platform: $mapped layer map given the fill layers"
