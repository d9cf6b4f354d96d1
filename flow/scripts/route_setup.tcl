# Routing of the head: the session that each step starts from. Each step is
# a script of its own (route_global, route_repair, route_detail,
# route_drc_repair, route_final), so that editing one reruns only that step
# and those after it.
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
set_routing_layers -signal M2-M5 -clock M4-M5
# Every layer keeps a reserve for the detailed router: 20% of M2, which
# also carries the cells' own wiring, and 10 to 15% of M3 to M5.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15

source $::env(FLOW_SCRIPTS)/route_global_procs.tcl

# Any overflow stops the flow, with the congested places listed.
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
