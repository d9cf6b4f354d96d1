# Routing, last step: timing repair on extracted wires, and the final
# database. The top runs it in its own session (ROUTE_SETUP).
if {[info exists ::env(ROUTE_SETUP)]} {
  source $::env(FLOW_SCRIPTS)/$::env(ROUTE_SETUP)
} else {
  source $::env(FLOW_SCRIPTS)/route_setup.tcl
}
source $::env(FLOW_SCRIPTS)/route_detail_procs.tcl
source $::env(FLOW_SCRIPTS)/route_drc_procs.tcl

# FILL
# Placed again with the recipe the level used before detailed routing, so
# that every gap the repair left alone gets the same cells.
proc refill {} {
  if {![info exists ::env(ROUTE_SETUP)]} {
    place_fill
    return
  }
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
# The global route's estimate left a few paths off by tens of ps. Setup
# and hold are repaired once more on the extracted wires. The wires of
# every net on a new, resized or moved cell are taken up, and those nets
# are routed again among fresh fill.
# The wires are extracted in a session of their own (extract.tcl) and read
# here into each corner. A detailed route in the session that ran
# extract_parasitics met 440,014 violations on the clean routed top, and
# extract_parasitics annotates one corner only.
# FINAL_REPAIR = 0 leaves the database as routed: the step then only checks
# it and writes it, with the violations that the step before left
# (INPUT_DRC).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PARASITICS)
}
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
set before [cell_places]
global_route -start_incremental
if {$::env(FINAL_REPAIR)} {
  # Small margins only, since each changed cell takes up its nets and those
  # crossing it: on the routed head 360 pins stand above 80% of the slew
  # limit and 8 above it. Hold keeps 5 ps, a little of what flat timing
  # reads worse inside a block than the block alone. On the head routed with
  # the pin-edge keep-out, 9 endpoints stood under 0 ps at FF, 17 under
  # 5 ps, 55 under 10 ps and 864 under 15 ps (the global route's repair
  # leaves them at its own 10 ps margin); with 15 ps the step inserted 876
  # delay cells, took up some 3,000 nets and its route did not converge
  # (record *Head and top closure*).
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 5 -repair_tns 100
  unset_dont_use [get_lib_cells */HB*_ASAP7*]
  repair_timing -hold -hold_margin 5
} else {
  puts "repair: none (FINAL_REPAIR = 0)"
}
set changed [expr {[cell_places] ne $before}]
if {$changed} {
  remove_fillers
  # Cells that the repair left as they were are locked while the new and
  # resized ones are legalized, so that only those move. Legalized freely,
  # the top's 146 changed cells moved neighbours enough to take up 552 nets.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_place $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {60 60}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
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
  # New, resized and moved cells land on wires that stand; the nets that
  # cross them are taken up too (on the routed head, 374 nets over 129
  # cells), so that the router does not meet their pins blocked.
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || ([dict exists $before $name] && [dict get $before $name] eq [cell_place $inst])} {
      continue
    }
    lappend changed_insts $inst
  }
  set crossing [take_up_crossing $changed_insts]
  puts "repair: wires of $touched nets taken up, and of $crossing nets crossing [llength $changed_insts] changed cells"
  refill
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
file copy -force $::env(INPUT_DRC) $report_dir/drc.rpt
set violations [llength [read_violations $report_dir/drc.rpt]]
if {$changed} {
  set violations [repair_violations [route_repair_round 16] $::env(DRC_REPAIR_ROUNDS)]
}
set file [open $report_dir/drc_count.txt w]
puts $file "detailed route violations $violations"
close $file

# FINAL DATABASE
# Every cell on its supplies and legal, as sign-off reads it. With
# violations left, the database is written as .failed (finish_detail).
global_connect
check_placement
finish_detail $violations

report_design_area
write_db $::env(OUTPUT_DB)
