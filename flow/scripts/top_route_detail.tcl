# Top routing, second step: detailed route. As in the head, the router stops
# after its 24th iteration and what is left goes to the repair step; the
# database is written with its violations, counted in drc_count.txt and
# placed in drc.rpt. M1 holds only the cells' pins.
source $::env(FLOW_SCRIPTS)/top_route_setup.tcl
source $::env(FLOW_SCRIPTS)/route_detail_procs.tcl

# PASS-THROUGH WIRES
# The global route plans them at twice the width and spacing (top_route_global),
# so that their corridors keep free tracks beside them. The detailed route
# draws them at the default rule: with the rule on M2 to M7 its first
# iteration stood at 87,300 violations at 30% after 31 minutes, and with it
# on M4 to M7 alone at 17,671 at 10% after 8 minutes, against 1,658 at 10%
# after 2 minutes without it. Their setup is repaired on the extracted wires
# (route_final).
set default_rule 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "pass_through"} {
    $net setNonDefaultRule NULL
    incr default_rule
  }
}
puts "pass-through: $default_rule nets drawn at the default rule"

set violations [route_in_detail 24]
puts "detailed route: $violations violations left for the repair step"
check_antennas -report_file $report_dir/antennas.log

report_design_area
write_db $::env(OUTPUT_DB)
