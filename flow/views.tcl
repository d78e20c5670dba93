# Erzurum-EVD hand-off views

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# Extraction, in OpenROAD from the final DEF
# The router's extraction gave 7% more capacitance than OpenRCX with the
# same rules, and sign-off extracts with OpenRCX. So each corner runs twice:
# OpenROAD writes the SPEF here, and the router reads it for the timing model.
if {$::env(VIEWS_STEP) eq "extract"} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
  read_def $::env(VIEWS_DEF)
  puts "views: $corner: read the final DEF"

  # Give the cuts the kit's nominal resistances
  # The platform's technology LEF has none, and sign-off takes the nominal ones at every corner.
  set tech [ord::get_db_tech]
  set tlef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
  foreach line [split [read $tlef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      puts "views: $corner: $layer cut at $ohms ohm"
    }
  }
  close $tlef

  # Extract with the kit's rules for the corner
  # The slow corner takes the maximum rules and the fast corner the minimum, as sign-off does.
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $out/evd_$corner.spef
  puts "views: $corner: wrote evd_$corner.spef from the $rules rules"
  exit
}

# Read the corner's cells, the macro and the routed block
# The macro has a typical view alone, so each corner times it at 25 C and 1.80 V.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(VIEWS_DATABASE)
read_sdc [file join [file dirname [info script]] views.sdc]
read_spef $out/evd_$corner.spef
puts "views: $corner: read [llength [get_cells *]] instances and evd_$corner.spef"

# Write the timing model
write_timing_model -library_name evd_$corner -cell_name evd $out/evd_$corner.lib
puts "views: $corner: wrote evd_$corner.lib"

# Abstract and netlists, in one of the sessions
if {$::env(VIEWS_ABSTRACT) ne "1"} {
  exit
}

# Find the fill and tap cells
# Antenna diodes stay in the logic netlist, because they load their nets and the SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlists
write_verilog -remove_cells $physical $out/evd.v
puts "views: wrote evd.v without [llength $physical] fill and tap masters"
write_verilog -include_pwr_gnd $out/evd_physical.v
puts "views: wrote evd_physical.v with all cells and the supplies"

# Take the met5 straps out of this session's copy
# The straps are the supply pins already. As shapes they would also make met5 an obstruction over the whole block, where the chip may route between them.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] eq "met5"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "views: took $removed met5 strap and via shapes out of the session"

# Write the abstract, with the layers below met5 obstructed
write_abstract_lef -bloat_occupied_layers $out/evd.lef
puts "views: wrote evd.lef"
