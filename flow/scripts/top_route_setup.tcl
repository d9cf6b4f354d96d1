# Routing of the top: the session that each step starts from. Each step is a
# script of its own (top_route_global, top_route_detail, and route_drc_repair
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

source $::env(FLOW_SCRIPTS)/route_global_procs.tcl

proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# DECAP AND FILL
# Decap is placed before detailed routing, since each has M1 shapes of its
# own. Its widths cannot close every gap in a row (DPL-0002 on a gap of 163
# sites), so the plain fillers close the rest in the same call. A gap takes
# the Vt implant of its neighbours, so every Vt has its own. The one-site
# filler is among the cells that synthesis may not use, and the placer
# skips those.
proc place_top_fill {} {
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
