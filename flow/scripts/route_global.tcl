# Head routing, first step: global route, skew trim against the routed
# wires, and a second whole global route.
source $::env(FLOW_SCRIPTS)/route_setup.tcl

# GLOBAL ROUTE
pin_access
write_overflow [route_globally congestion]

# SKEW TRIM WITH ROUTED WIRES
# The tree was balanced with wires estimated on M5. Routed, the gated
# branches came out 50 to 70 ps later than the ungated one at the slow
# corner, and the global route's estimate was within 15 ps of extraction,
# so the leaves are trimmed again against it. The trim buffers stand at
# their leaf driver's input, so the routed wires still hold for the
# rounds. Routing a thousand new clock nets incrementally had not ended
# after 55 minutes, so the whole design is routed again afterwards,
# which takes ten.
estimate_parasitics -global_routing
set target [register_target]
trim_clock_leaves $target 8 -global_routing
detailed_placement -max_displacement {60 60}
write_overflow [route_globally congestion_trim]

report_design_area
write_db $::env(OUTPUT_DB)
