read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# DEF AND NETLIST
# Both are written before extraction, which drops the router's patches. The
# netlist leaves out the cells that have no logic.
write_def $::env(OUTPUT_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)

# EXTRACTION
# The platform's one set of rules, for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)

# PICTURE
# Wires of M2 and up over the cells and macros. Fill, decap and taps would
# hide the rest. The head has no wire above M5, so V5 and V6 are empty there.
set view {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Rows/*" visible false
  foreach layer {M1 V1 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1600 $::env(IMAGE)
}
gui::show $view false
