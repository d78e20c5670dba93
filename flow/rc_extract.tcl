# Extraction of the routed block

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(RC_RESULTS)/6_final.def
puts "rc_extract: read the routed DEF"

# Extract with the kit's slow-corner rules, as sign-off does for setup
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(RC_OUT)/extracted.spef
puts "rc_extract: wrote $::env(RC_OUT)/extracted.spef"

# Extract again without the metal fill, when asked, to show what fill adds
if {[info exists ::env(RC_WITHOUT_FILL)]} {
  set block [ord::get_db_block]
  set fills [$block getFills]
  foreach fill $fills {
    odb::dbFill_destroy $fill
  }
  puts "rc_extract: removed [llength $fills] fill shapes"
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $::env(RC_OUT)/extracted_without_fill.spef
  puts "rc_extract: wrote $::env(RC_OUT)/extracted_without_fill.spef"
}
