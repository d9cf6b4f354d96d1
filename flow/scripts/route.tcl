source $::env(FLOW_SCRIPTS)/corners.tcl

read_corner_libraries {slow fast}
read_db $::env(INPUT_DB)
set_flow_rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ROUTING LAYERS
# M1 carries only the cells' pins, and M5 is the head's top layer. Clock nets
# keep off M2, which the pins' access fills. The band under the SRAMs has only
# M2 and M4 across it, and the traffic between its west and east halves
# overflowed both by 10% at the platform's 25% derate. M4 holds no cell pins,
# so it keeps 10% only.
set_routing_layers -signal M2-M5 -clock M3-M5
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M4 0.10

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

proc write_overflow {overflow} {
  global report_dir
  set file [open $report_dir/overflow.txt w]
  puts $file "global route overflow $overflow"
  close $file
  if {$overflow > 0} {
    puts "global route: $overflow overflow, congested places in $report_dir/congestion.rpt"
    exit 1
  }
}

switch $::env(STEP) {
  global {
    # GLOBAL ROUTE
    pin_access
    write_overflow [route_globally congestion]

    # REPAIR WITH ROUTED WIRES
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

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
    global_connect

    # ANTENNAS
    # The ASAP7 technology LEF states no antenna rule, so there is nothing to
    # repair. The check runs to show that.
    check_antennas -report_file $report_dir/antennas.log

    # DECAP
    # Placed before detailed routing, since each has M1 shapes of its own.
    # The plain fillers, which have rails only, follow after routing.
    filler_placement -prefix DECAP_ {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
      DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
    global_connect
    check_placement

    estimate_parasitics -global_routing
    puts "after repair:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
  }

  detail {
    # DETAILED ROUTE
    detailed_route -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log \
      -bottom_routing_layer M1 -top_routing_layer M5 -droute_end_iter 64 -verbose 1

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
    # Every free site, so that the rows' wells and implants stay continuous.
    filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement
  }
}

report_design_area
write_db $::env(OUTPUT_DB)
