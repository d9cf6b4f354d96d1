set platform_dir $::env(PLATFORM_DIR)

# SLOW CORNER LIBERTY
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# REPAIR RULES AND WIRE ESTIMATES
# Called once the design is linked. DFFHQx4 has no scan twin, and clock gates
# stay the cells that the RTL chose.
proc set_flow_rules {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4*}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
