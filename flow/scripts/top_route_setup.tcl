# Routing of the top: the session that each step starts from. Each step is a
# script of its own (top_route_global, top_route_detail, top_route_drc_repair,
# and route_final, shared with the head), so that editing one reruns only
# that step and those after it.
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

# Gcells over capacity in a congestion report. The incremental route prints
# no table, so its report is counted instead; the full route's report is
# counted too, since it lists gcells over capacity in the two-dimensional
# route even where the layer assignment's table ends with no overflow.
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
