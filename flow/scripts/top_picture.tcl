read_db $::env(INPUT_DB)

# Placed cells are too small to see at this scale, so a placed database is
# shown by its placement density.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$inst isPlaced]} {
    set placed 1
    break
  }
}

# Heads, regions and the M5 to M7 supply straps. The rails, taps and lower
# layers would hide everything else at this scale.
set view {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Rows/*" visible false
  foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::placed} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::fit
  save_image -width 1600 $::env(IMAGE)
}
gui::show $view false
