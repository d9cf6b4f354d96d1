# Top routing, last step: every site was filled before detailed routing. The
# check shows that nothing was left open or moved.
source $::env(FLOW_SCRIPTS)/top_route_setup.tcl

global_connect
check_placement

report_design_area
write_db $::env(OUTPUT_DB)
