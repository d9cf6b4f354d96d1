set platform_dir $::env(PLATFORM_DIR)

# LIBERTY BY CORNER
# Every stage from the clock tree on repairs and reports with the slow and the
# fast corner loaded together. The SRAMs have a typical view only, so it stands
# in at every corner and the SDC derates it.
proc read_corner_libraries {corners} {
  global platform_dir
  set suffixes {slow SS typical TT fast FF}
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set suffix [dict get $suffixes $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $suffix]
      }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# REPAIR RULES AND WIRE ESTIMATES
# The same as at placement. Clock wires are estimated on M5, where the tree's
# upper levels run.
proc set_flow_rules {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4*}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
