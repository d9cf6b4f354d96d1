source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/top_scan.tcl
set_thread_count $::env(THREADS)

# DESIGN
read_db $::env(INPUT_DB)
set_flow_rules
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# SCAN FLOPS
# Swapped before placement, so that the placer sees their own size.
top_scan_replace_flops

# GLOBAL PLACEMENT
# The spine is far from full, so the density target keeps each unit compact
# next to its pins instead of spreading it over the spine.
global_placement -density 0.5 -pad_left 1 -pad_right 1

# SCAN CHAINS
# No chain ends on the first stage of a synchronizer.
top_scan_stitch $::env(SCAN_ORDER) {*/stage1\$*}

# PLACEMENT CHECK
# Cells outside the spine, other than the ring stop's in the west channel.
set spine_low 0
set spine_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lae_head"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {$spine_high == 0 ? [$box yMin] : min($spine_high, [$box yMin])}]
  }
}
set ring_box [lindex [[$block findRegion ring] getBoundaries] 0]
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_ring [expr {$x >= [$ring_box xMin] && $x <= [$ring_box xMax]
                     && $y >= [$ring_box yMin] && $y <= [$ring_box yMax]}]
  if {($y < $spine_low || $y > $spine_high) && !$in_ring} {
    lappend strays [$inst getName]
  }
}
puts "cells outside the spine and the ring's region: [llength $strays] [lrange $strays 0 9]"

write_db $::env(OUTPUT_DB)
