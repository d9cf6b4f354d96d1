source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl

read_db $::env(INPUT_DB)
set_flow_rules
read_sdc $::env(SDC_FILE)

set density $::env(PLACE_DENSITY)

# FIRST PLACEMENT
# Without the pins, which still stand where the floorplan put them.
global_placement -skip_io -density $density

# SCAN CHAINS
# No chain ends on the first stage of a synchronizer.
scan_stitch_chains 8 $::env(SCAN_ORDER) {*/stage1\$*}

# PINS
# The groups set in the floorplan still hold. Inside them the pins now follow
# the cells.
place_pins -hor_layers M4 -ver_layers {M3 M5}

# TIMING-DRIVEN PLACEMENT
# The placer's repairs stay virtual (-keep_resize_below_overflow 0): the
# placement step repairs for real afterwards. With the default, the placer
# kept 1,974 buffers at an overflow of 0.19, and in its last 70 iterations
# the wirelength then rose from 300,000 to 396,000 um; the global route of
# that placement needed 28% more wire than the one before (700,000 um
# against 547,000) and overflowed by 3,177 in the west of the macro band.
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0

# New buffers join the supplies.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(OUTPUT_DB)
