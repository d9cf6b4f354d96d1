source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl

read_corner_libraries {slow fast}
read_db $::env(INPUT_DB)
set_flow_rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ROUTING LAYERS
# M1 carries only the cells' pins, and M5 is the head's top layer. Clock nets
# take M4 and M5, whose resistance the tree was built for. With M3, which has
# twice M5's resistance, the global route spread the registers' clock
# arrivals to 142 ps and their slew to 93 ps at the slow corner. The band
# under the SRAMs has only M2 and M4 across it, and the traffic between its
# west and east halves overflowed both by 10% at the platform's 25% derate.
# M4 holds no cell pins, so it keeps 5% only: at 10%, the route after the
# skew trim's thousand clock nets left three gcells of M4 one track over in
# the middle of the lane band.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M4 0.05

# Global routing with the overflow counted from the router's own table. Any
# overflow stops the flow, with the congested places listed.
proc route_globally {report} {
  global report_dir
  tee -file $report_dir/$report.log [list global_route -allow_congestion -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/$report.rpt]
  set overflow ""
  set source [open $report_dir/$report.log]
  while {[gets $source line] >= 0} {
    if {[regexp {^Total\s+\d+\s+\d+\s+[-\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  close $source
  if {$overflow eq ""} {
    error "no overflow total found in $report_dir/$report.log"
  }
  return $overflow
}

# Gcells over capacity in a congestion report, for the incremental route,
# which prints no table
proc count_markers {report} {
  set count 0
  if {[file exists $report]} {
    set source [open $report]
    while {[gets $source line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $source
  }
  return $count
}

proc write_overflow {overflow} {
  global report_dir
  set file [open $report_dir/overflow.txt w]
  puts $file "global route overflow $overflow"
  close $file
  if {$overflow ne "0"} {
    puts "global route: $overflow overflow, congested places in $report_dir/congestion*.rpt"
    exit 1
  }
}

# DECAP AND FILL
# Every free site, so that the rows' wells and implants stay continuous.
# Decap goes in before detailed routing, since each has M1 shapes of its own,
# and the one-site filler closes the gaps that no decap fits. Each Vt's
# implant needs its own cells.
proc place_fill {} {
  set fill_cells {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}

# DETAILED ROUTE
# Any violation left stops the flow, with its place in drc.rpt and the
# database kept beside the output for a look.
proc route_in_detail {} {
  global report_dir
  file delete $report_dir/drc.rpt
  detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $report_dir/drc.rpt]} {
    set source [open $report_dir/drc.rpt]
    while {[gets $source line] >= 0} {
      if {[string match violation* $line]} {
        incr violations
      }
    }
    close $source
  }
  set file [open $report_dir/drc_count.txt w]
  puts $file "detailed route violations $violations"
  close $file
  check_antennas -report_file $report_dir/antennas.log
  if {$violations > 0} {
    puts "detailed route: $violations violations, places in $report_dir/drc.rpt"
    write_db $::env(OUTPUT_DB).failed
    exit 1
  }
}

# Master and place of every cell but fill, to find what a repair changed
proc cell_place {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation]"
}

proc cell_places {} {
  global block
  set places [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      dict set places [$inst getName] [cell_place $inst]
    }
  }
  return $places
}

switch $::env(STEP) {
  global {
    # GLOBAL ROUTE
    pin_access
    write_overflow [route_globally congestion]

    # SKEW TRIM WITH ROUTED WIRES
    # The tree was balanced with wires estimated on M5. Routed, the gated
    # branches came out 50 to 70 ps later than the ungated one at the slow
    # corner, and the global route's estimate was within 15 ps of extraction,
    # so the leaves are trimmed again against it. The trim buffers stand at
    # their leaf driver's input, so the routed wires still hold for the
    # rounds. Routing a thousand new clock nets incrementally had not ended
    # after 55 minutes, so the whole design is routed again afterwards,
    # which takes ten.
    estimate_parasitics -global_routing
    set target [register_target]
    trim_clock_leaves $target 8 -global_routing
    detailed_placement -max_displacement {60 60}
    write_overflow [route_globally congestion_trim]
  }

  repair {
    # REPAIR WITH ROUTED WIRES
    # In a session of its own: after the trim and the second route in one
    # session, repair_design stopped with EST-0104 (inconsistent parasitics
    # state).
    # As after the tree: setup at the slow corner, hold at both with the same
    # margin and the HB delay cells.
    estimate_parasitics -global_routing
    puts "before repair:"
    report_worst_slack -max
    report_worst_slack -min
    repair_design
    repair_timing -setup -setup_margin 10 -repair_tns 100
    unset_dont_use [get_lib_cells */HB*_ASAP7*]
    repair_timing -hold -hold_margin 10

    # Repair buffers a long net on the straight line between its pins, which
    # may cross an SRAM, so legalization may move a cell up to 60 um.
    global_route -start_incremental
    detailed_placement -max_displacement {60 60}
    file delete $report_dir/congestion_repair.rpt
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
    set markers [count_markers $report_dir/congestion_repair.rpt]
    if {$markers > 0} {
      write_overflow "$markers gcells after repair"
    }
    global_connect

    # ANTENNAS
    # The ASAP7 technology LEF states no antenna rule, so there is nothing to
    # repair. The check runs to show that.
    check_antennas -report_file $report_dir/antennas.log

    estimate_parasitics -global_routing
    puts "after repair:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
  }

  detail {
    place_fill
    route_in_detail
  }

  final {
    # REPAIR ON EXTRACTED WIRES
    # The global route's estimate left a few paths off by tens of ps. Setup
    # and hold are repaired once more on the extracted wires. The wires of
    # every net on a new, resized or moved cell are taken up, and those nets
    # are routed again among fresh fill.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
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
    if {$changed} {
      route_in_detail
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    puts "after repair:"
    report_worst_slack -max
    report_worst_slack -min

    # FINAL DATABASE
    # Every cell on its supplies and legal, as sign-off reads it.
    global_connect
    check_placement
  }
}

report_design_area
write_db $::env(OUTPUT_DB)
