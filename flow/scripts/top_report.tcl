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
# With the heads' timing models, their early derate (lae_top.views.sdc).
if {$::env(HEAD_LIB) ne ""} {
  read_sdc $::env(VIEWS_SDC_FILE)
}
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

source $::env(FLOW_SCRIPTS)/stage_slack.tcl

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
puts $summary $slack_summary
dict for {group pairs} $arrivals {
  set times [lsort -real [lmap pair $pairs {lindex $pair 0}]]
  set slews [lsort -real [lmap pair $pairs {lindex $pair 1}]]
  puts $summary [format "  clock  %-18s %5d, arrival %.1f to %.1f ps (mean %.1f), slew at most %.1f ps" \
    $group [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $slews end]]
}
close $summary
