source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/top_vt.tcl
set_thread_count $::env(THREADS)

# DESIGN
read_corner_libraries {slow fast}
if {$::env(HEAD_LIB_SLOW) ne ""} {
  read_liberty -corner slow $::env(HEAD_LIB_SLOW)
  read_liberty -corner fast $::env(HEAD_LIB_FAST)
}
read_db $::env(INPUT_DB)
set_flow_rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ROUTING LAYERS
# M1 carries only the cells' pins. Clock nets keep off M2, which the pins'
# access fills.
set_routing_layers -signal M2-M7 -clock M3-M7
set_global_routing_layer_adjustment M2-M7 0.25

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

proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

switch $::env(STEP) {
  global {
    # GLOBAL ROUTE
    pin_access
    set overflow [route_globally congestion]
    set file [open $report_dir/overflow.txt w]
    puts $file "global route overflow $overflow"
    close $file
    if {$overflow > 0} {
      puts "global route: $overflow overflow, congested places in $report_dir/congestion.rpt"
      exit 1
    }

    # REPAIR WITH ROUTED WIRES
    estimate_parasitics -global_routing
    report_slack "before repair"
    repair_design
    repair_timing -setup -setup_margin 10 -repair_tns 100
    unset_dont_use [get_lib_cells */HB*_ASAP7*]
    repair_timing -hold -hold_margin 10

    # VT RECOVERY
    estimate_parasitics -global_routing
    recover_vt 20 -global_routing
    report_vt_share

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
    global_connect

    # ANTENNAS
    # The ASAP7 technology LEF states no antenna rule, so there is nothing to
    # repair. The check runs to show that.
    check_antennas -report_file $report_dir/antennas.log

    # DECAP AND FILL
    # Decap is placed before detailed routing, since each has M1 shapes of its
    # own. Its widths cannot close every gap in a row (DPL-0002 on a gap of 163
    # sites), so the plain fillers close the rest in the same call. A gap takes
    # the Vt implant of its neighbours, so every Vt has its own. The one-site
    # filler is among the cells that synthesis may not use, and the placer
    # skips those.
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

    estimate_parasitics -global_routing
    report_slack "after repair"
  }

  detail {
    # DETAILED ROUTE
    # On the layers set above, as the platform routes: M1 holds only the
    # cells' pins.
    detailed_route -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log \
      -droute_end_iter 64 -verbose 1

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

  fill {
    # FILL
    # Every site is filled before detailed routing already. The check shows
    # that nothing was left open or moved.
    global_connect
    check_placement
  }
}

report_design_area
write_db $::env(OUTPUT_DB)
