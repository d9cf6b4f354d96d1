# Routing, DRC repair step: the detailed route's last violations repaired on
# the routed database, in as many rounds as DRC_REPAIR_ROUNDS gives
# (route_drc_procs). Ends with no violation, or stops with the database kept
# as .failed. With no rounds the step only counts and places what the
# detailed route left. The top runs it in its own session (ROUTE_SETUP).
if {[info exists ::env(ROUTE_SETUP)]} {
  source $::env(FLOW_SCRIPTS)/$::env(ROUTE_SETUP)
} else {
  source $::env(FLOW_SCRIPTS)/route_setup.tcl
}
source $::env(FLOW_SCRIPTS)/route_detail_procs.tcl
source $::env(FLOW_SCRIPTS)/route_drc_procs.tcl

file copy -force $::env(INPUT_DRC) $report_dir/drc.rpt
set violations [llength [read_violations $report_dir/drc.rpt]]
set violations [repair_violations $violations $::env(DRC_REPAIR_ROUNDS)]
set file [open $report_dir/drc_count.txt w]
puts $file "detailed route violations $violations"
close $file
finish_detail $violations

report_design_area
write_db $::env(OUTPUT_DB)
