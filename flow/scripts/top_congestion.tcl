source $::env(FLOW_SCRIPTS)/libraries.tcl
set_thread_count $::env(THREADS)

# DESIGN
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# SPINE
set spine_low 0
set spine_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lae_head"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {$spine_high == 0 ? [$box yMin] : min($spine_high, [$box yMin])}]
    dict set columns [$box xMin] [$box xMax]
  }
}

# GLOBAL ROUTE
# An estimate of the placed top. The router keeps what overflow is left after
# 20 rounds of rip-up, and the report file lists where it is. It writes that
# file only when overflow is left, so an old one is removed first.
set report $::env(TOP_BUILD)/3_congestion.rpt
file delete -force $report
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $report

# SPINE CROSSINGS
# Nets whose route guides cross a vertical line in the spine, by layer, at
# each column's middle and in each channel, against that layer's tracks.
set cuts {}
set previous_east 0
foreach west [lsort -integer [dict keys $columns]] {
  set east [dict get $columns $west]
  lappend cuts [expr {($previous_east + $west) / 2}] [expr {($west + $east) / 2}]
  set previous_east $east
}

set layers {M2 M4 M6}
source $::env(FLOW_SCRIPTS)/top_tracks.tcl
foreach layer $layers {
  lassign [spine_tracks $layer $spine_low $spine_high] total blocked
  dict set capacity $layer [expr {$total - $blocked}]
}

foreach cut $cuts {
  foreach layer $layers {
    dict set crossing $cut $layer 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    if {[$box yMax] <= $spine_low || [$box yMin] >= $spine_high} continue
    foreach cut $cuts {
      if {[$box xMin] < $cut && [$box xMax] > $cut && ![dict exists $seen $cut $layer]} {
        dict set seen $cut $layer 1
        dict set crossing $cut $layer [expr {[dict get $crossing $cut $layer] + 1}]
      }
    }
  }
}

puts "spine crossings: nets on each horizontal layer against its free tracks in the spine"
puts [format "%10s%18s%18s%18s" "x (um)" {*}$layers]
foreach cut $cuts {
  set row [format "%10.1f" [um $cut]]
  foreach layer $layers {
    set nets [dict get $crossing $cut $layer]
    set tracks [dict get $capacity $layer]
    append row [format "%18s" [format "%d/%d %3.0f%%" $nets $tracks [expr {100.0 * $nets / $tracks}]]]
  }
  puts $row
}

