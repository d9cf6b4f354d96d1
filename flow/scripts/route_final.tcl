# Head routing, last step: timing repair on extracted wires, and the final
# database.
source $::env(FLOW_SCRIPTS)/route_setup.tcl
source $::env(FLOW_SCRIPTS)/route_detail_procs.tcl
source $::env(FLOW_SCRIPTS)/route_drc_procs.tcl

# REPAIR ON EXTRACTED WIRES
# The global route's estimate left a few paths off by tens of ps. Setup
# and hold are repaired once more on the extracted wires. The wires of
# every net on a new, resized or moved cell are taken up, and those nets
# are routed again among fresh fill.
# extract_parasitics annotates one corner only, and the top's trial of this
# step, with both corners loaded, saw no setup miss where the slow corner
# alone read -39.5 ps. The extracted wires are written out and read back for
# each corner (the kit has one set of extraction rules).
proc annotate_extracted {} {
  global report_dir
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $report_dir/extracted.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/extracted.spef
  }
}

define_process_corner -ext_model_index 0 X
annotate_extracted
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
set before [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*_ASAP7*]
repair_timing -hold -hold_margin 5
set changed [expr {[cell_places] ne $before}]
if {$changed} {
  remove_fillers
  detailed_placement -max_displacement {60 60}
  check_placement
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_place $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "repair: wires of $touched nets taken up"
  place_fill
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
set violations 0
if {$changed} {
  set violations [repair_violations [route_repair_round 16] 3]
  annotate_extracted
}
puts "after repair:"
report_worst_slack -max
report_worst_slack -min

# FINAL DATABASE
# Every cell on its supplies and legal, as sign-off reads it. With
# violations left, the database is written as .failed (finish_detail).
global_connect
check_placement
finish_detail $violations

report_design_area
write_db $::env(OUTPUT_DB)
