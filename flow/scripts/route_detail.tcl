# Head routing, third step: fill and detailed route. The router stops after
# its 24th iteration: in the first full route of this floorplan, the
# violations fell from 37,151 to 33 by then, in 86 minutes at 8 threads, and
# the next 18 iterations (28 minutes) only took them to 11, where they stayed.
# What is left goes to the next step, which repairs it on the routed
# database. The database is written with its violations, counted in
# drc_count.txt and placed in drc.rpt.
source $::env(FLOW_SCRIPTS)/route_setup.tcl
source $::env(FLOW_SCRIPTS)/route_detail_procs.tcl

place_fill
set violations [route_in_detail 24]
puts "detailed route: $violations violations left for the repair step"
check_antennas -report_file $report_dir/antennas.log

report_design_area
write_db $::env(OUTPUT_DB)
