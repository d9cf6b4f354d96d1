source $::env(FLOW_SCRIPTS)/corners.tcl

# DESIGN
# One corner a session, as sign-off times it.
set corner $::env(CORNER)
set stage $::env(STAGE)
read_corner_libraries [list $corner]
if {$::env(HEAD_LIB) ne ""} {
  read_liberty $::env(HEAD_LIB)
}
read_db $::env(INPUT_DB)
set_flow_rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# PARASITICS
if {$::env(INPUT_SPEF) ne ""} {
  read_spef $::env(INPUT_SPEF)
  set parasitics "extracted ([file tail $::env(INPUT_SPEF)])"
} elseif {[string match 5_* $stage]} {
  # The database holds the guides but not the router's own state, so the
  # global route is run again, as the stage ran it.
  set_routing_layers -signal M2-M7 -clock M3-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# SLACK
proc total_negative {delay} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path_end slack]}]
  }
  return [expr {$total * 1e12}]
}
proc worst {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  return [expr {[$path_end slack] * 1e12}]
}
set setup_worst [worst max]
set setup_total [total_negative max]
set hold_worst [worst min]
set hold_total [total_negative min]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.txt

# CLOCK ARRIVALS
# Registers by clock, and the heads' clock pins.
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    set pin [get_pins "[$inst getName]/CLK"]
  } elseif {[$master isBlock]} {
    set pin [get_pins "[$inst getName]/clk"]
  } else {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set group [expr {[$master isBlock] ? "head pins" : "[get_name [lindex $clocks 0]] registers"}]
  dict lappend arrivals $group [list [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

set summary [open $report_dir/timing_$corner.txt w]
puts $summary "$stage at the $corner corner, parasitics $parasitics"
puts $summary [format "  setup  worst %8.1f ps  total %10.1f ps" $setup_worst $setup_total]
puts $summary [format "  hold   worst %8.1f ps  total %10.1f ps" $hold_worst $hold_total]
dict for {group pairs} $arrivals {
  set times [lsort -real [lmap pair $pairs {lindex $pair 0}]]
  set slews [lsort -real [lmap pair $pairs {lindex $pair 1}]]
  puts $summary [format "  clock  %-18s %5d, arrival %.1f to %.1f ps (mean %.1f), slew at most %.1f ps" \
    $group [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $slews end]]
}
close $summary
