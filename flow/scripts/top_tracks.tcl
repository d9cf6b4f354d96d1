# Tracks of a horizontal layer between two heights (dbu), and how many of
# them a supply wire covers. A strap wider than 0.033 um also takes the tracks
# within the wide-metal spacing (0.072 um) of its edges.
proc spine_tracks {layer low high} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box yMax] < $low || [$box yMin] > $high} continue
        set margin [expr {[$box getDY] > 0.033 * $dbu ? round(0.072 * $dbu) : 0}]
        lappend straps [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  set total 0
  set blocked 0
  foreach y [lsort -integer -unique [$grid getGridY]] {
    if {$y < $low || $y >= $high} continue
    incr total
    foreach strap $straps {
      if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
        incr blocked
        break
      }
    }
  }
  return [list $total $blocked]
}
