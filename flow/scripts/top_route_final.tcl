# Top routing, last step: repair on extracted wires, as the head's final step
# does, and the final database. Every site was filled before detailed
# routing; cells that the repair adds or moves get fresh fill around them.
source $::env(FLOW_SCRIPTS)/top_route_setup.tcl
source $::env(FLOW_SCRIPTS)/route_detail_procs.tcl
source $::env(FLOW_SCRIPTS)/route_drc_procs.tcl

proc top_fill {} {
  unset_dont_use [get_lib_cells */FILLERxp5_ASAP7_75t_*]
  set fill_cells {}
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {L R SL} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement -prefix DECAP_ $fill_cells
  global_connect
  check_placement
}

# REPAIR ON EXTRACTED WIRES
# The top's routed wires put setup 39.5 ps short at SS and hold 21.0 ps
# short at FF, where the global route's estimate had read -14.1 and +7.2 ps.
# Slew is repaired first: test_mode, held at 0 by both modes' SDCs, had been
# left unbuffered across the die to the eight heads and the reset
# synchronizers (1.49 ns at SS). Like scan_en in the placement step, it is
# released for this repair only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slack "before repair"
set before [cell_places]
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
set_input_delay -clock clk 0 [get_ports test_mode]
repair_design -max_wire_length 150
unset_input_delay -clock clk [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*_ASAP7*]
repair_timing -hold -hold_margin 5
set changed [expr {[cell_places] ne $before}]
if {$changed} {
  remove_fillers
  detailed_placement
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
  top_fill
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
set violations 0
if {$changed} {
  set violations [repair_violations [route_repair_round 16] 3]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
report_slack "after repair"

# FINAL DATABASE
# With violations left, the database is written as .failed (finish_detail).
global_connect
check_placement
finish_detail $violations

report_design_area
write_db $::env(OUTPUT_DB)
