source $::env(FLOW_SCRIPTS)/corners.tcl

set corner $::env(CORNER)
read_corner_libraries [list $corner]
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)

# VIEW CONSTRAINTS
# The functional SDC with the driving cell taken off the clock port.
# write_timing_model would count that cell into every arc, which the top,
# whose own tree drives the pin, does not see.
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set count [regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$count != 1} {
  error "the driving cell of all inputs was not found in $::env(SDC_FILE)"
}
set copy [open $::env(VIEW_SDC) w]
puts -nonewline $copy $constraints
close $copy

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The model holds the tree's insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name lae_head_$corner -cell_name lae_head $::env(OUTPUT_LIB)
if {$::env(OUTPUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
