# Procedures of the DRC repair on a routed database (route_drc_repair and
# route_final, for the head and the top), after route_detail_procs.tcl.

# DRC REPAIR ON THE ROUTED DATABASE
# The router's last iterations stop improving on a few tiles where many pins
# crowd (typically where a cell's M2 pins meet its neighbours' wires). Each
# round takes up the wires of every signal net named in a violation and of
# every small net (at most 32 pins, no clock) on a standard cell within a
# window around it or with a wire or via crossing that window, and routes
# them again among the wires that stand. A violation between a macro's own
# pin and its own supply strap cannot be mended so. The guides of the global route remain, so
# the nets keep their corridors. Large nets stay: with the scan enable's
# wires taken up (8,000 pins), the router stopped with DRT-1231 on one of its
# flops.
proc take_up_wires {violations window} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set named [dict create]
  set nearby [dict create]
  foreach violation $violations {
    lassign [dict get $violation box] x1 y1 x2 y2
    lappend boxes [list [expr {round(($x1 - $window) * $dbu)}] [expr {round(($y1 - $window) * $dbu)}] \
                       [expr {round(($x2 + $window) * $dbu)}] [expr {round(($y2 + $window) * $dbu)}]]
    foreach name [dict get $violation nets] {
      dict set named $name 1
    }
  }
  # The boxes in bins of 10 um, so that each cell is held against the few
  # boxes near it only.
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    for {set bx [expr {$bx1 / $bin}]} {$bx <= $bx2 / $bin} {incr bx} {
      for {set by [expr {$by1 / $bin}]} {$by <= $by2 / $bin} {incr by} {
        dict lappend bins "$bx $by" $box
      }
    }
  }
  foreach inst [$block getInsts] {
    # Macros are left out: at the top, a violation on a head's pin took up
    # the nets of all the head's pins (1,695 nets for 16 violations).
    if {[is_fill $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set ix1 [$bbox xMin]
    set iy1 [$bbox yMin]
    set ix2 [$bbox xMax]
    set iy2 [$bbox yMax]
    set near {}
    for {set bx [expr {$ix1 / $bin}]} {$bx <= $ix2 / $bin} {incr bx} {
      for {set by [expr {$iy1 / $bin}]} {$by <= $iy2 / $bin} {incr by} {
        if {[dict exists $bins "$bx $by"]} {
          lappend near {*}[dict get $bins "$bx $by"]
        }
      }
    }
    foreach box $near {
      lassign $box bx1 by1 bx2 by2
      if {$ix1 <= $bx2 && $ix2 >= $bx1 && $iy1 <= $by2 && $iy2 >= $by1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 32} {
            dict set nearby [$net getName] 1
          }
        }
        break
      }
    }
  }
  # Wires that only pass through a window are taken up too, on every
  # routing layer: at the state SRAMs' pin edges the violations stand among
  # read-data wires that turn down past the macro's corner, and rerouting
  # only the nets named in them met the same wires again.
  foreach net [nets_crossing $boxes {M1 M2 M3 M4 M5}] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 32} {
      dict set nearby [$net getName] 1
    }
  }
  set taken 0
  set unknown 0
  foreach name [dict keys [dict merge $nearby $named]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr unknown
      puts "drc repair: no net named $name in the database"
      continue
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return $taken
}

# WIRES CROSSING A CELL
# The nets whose wires on the layers given (M1 and M2 unless named), or
# whose vias from them, cross any of the boxes (database units). A pin can lose its access under such wires: on
# the routed head, SDFHx1's SE pin, which has an M2 shape of its own, found
# none until the 18 nets crossing its two flops were taken up.
proc wire_layer_box {pshape} {
  set shape [odb::dbWirePathShape_shape_get $pshape]
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set layer [[$via getBottomLayer] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  return [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc nets_crossing {boxes {layers {M1 M2}}} {
  global block
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $pshape]} {
        lassign [wire_layer_box $pshape] layer x1 y1 x2 y2
        if {$layer ni $layers} {
          continue
        }
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Takes up the wires of every net that crosses one of the cells; returns
# how many.
proc take_up_crossing {insts} {
  set boxes {}
  foreach inst $insts {
    set bbox [$inst getBBox]
    lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  set taken 0
  foreach net [nets_crossing $boxes] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return $taken
}

# The detailed route of a repair round. Where it stops with DRT-1231 (a pin
# without an access point), other nets' wires cross the pin's cell and block
# every access to it. Their wires are taken up, and the route runs again, up
# to three times. (Taking up the nets on cells within 1 um instead, as
# before, left the same pins blocked in every trial on the routed head.)
proc route_repair_round {end_iteration} {
  global block
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {route_in_detail $end_iteration} result]} {
      return $result
    }
    if {![regexp {DRT-1231} $result]} {
      error $result
    }
    # The tool names the pin only in its log, which make writes to LOG_FILE.
    set log [open $::env(LOG_FILE)]
    set pins {}
    while {[gets $log line] >= 0} {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $log
    if {$pins eq {}} {
      error "DRT-1231 without a pin named in the log: $result"
    }
    set insts {}
    foreach pin [lsort -unique $pins] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }
      lappend insts [$iterm getInst]
    }
    set insts [lsort -unique $insts]
    set taken [take_up_crossing $insts]
    puts "drc repair: DRT-1231 on [llength [lsort -unique $pins]] pins, wires of $taken nets crossing their [llength $insts] cells taken up"
  }
  error "detailed route stopped with DRT-1231 three times"
}

# A violation inside a macro's outline that names a supply net lies between
# the macro's own pin and its own strap, which no route outside mends: at the
# top, head pins on M5 stood 0.024 um from the head's supply straps. Such
# violations are counted and left; the rounds repair the others.
proc inside_macro_supply {violation} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set supply 0
  foreach name [dict get $violation nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      set supply 1
    }
  }
  if {!$supply} {
    return 0
  }
  lassign [dict get $violation box] x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bbox [$inst getBBox]
      if {$x1 * $dbu >= [$bbox xMin] && $x2 * $dbu <= [$bbox xMax]
          && $y1 * $dbu >= [$bbox yMin] && $y2 * $dbu <= [$bbox yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Rounds of repair until no repairable violation is left. Returns the count
# left, those inside macros included.
proc repair_violations {violations rounds} {
  global report_dir
  # Every round takes the narrow window. On the routed head a round at
  # 0.5 um (164 nets) took 38 violations to 14, and the next at 2 um (351
  # nets) met 2,969 in its first iteration and still had 206 after eight.
  set windows {0.5}
  set round 0
  while {$violations > 0 && $round < $rounds} {
    set found [read_violations $report_dir/drc.rpt]
    set repairable {}
    foreach violation $found {
      if {![inside_macro_supply $violation]} {
        lappend repairable $violation
      }
    }
    set left [expr {[llength $found] - [llength $repairable]}]
    if {$left > 0} {
      puts "drc repair: $left violations between a macro's pin and its supply, left as they are"
    }
    if {$repairable eq {}} {
      break
    }
    set window [lindex $windows [expr {min($round, [llength $windows] - 1)}]]
    incr round
    file copy -force $report_dir/drc.rpt $report_dir/drc_before_round$round.rpt
    set taken [take_up_wires $repairable $window]
    puts "drc repair round $round: [llength $repairable] violations, wires of $taken nets taken up within $window um"
    set violations [route_repair_round 16]
    puts "drc repair round $round: $violations violations left"
  }
  return $violations
}

# A step that ends with violations writes its database beside the output as
# .failed, so that the next step and sign-off see them, and stops.
proc finish_detail {violations} {
  global report_dir
  check_antennas -report_file $report_dir/antennas.log
  if {$violations > 0} {
    puts "detailed route: $violations violations, places in $report_dir/drc.rpt"
    report_design_area
    write_db $::env(OUTPUT_DB).failed
    exit 1
  }
}

