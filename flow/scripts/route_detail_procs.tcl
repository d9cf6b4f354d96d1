# Procedures of the routing steps from detailed routing on: the head's
# route_detail, route_drc_repair and route_final, and the top's
# top_route_detail and top_route_drc_repair. The fill and cell-place
# procedures serve the head only; the top fills in its global step.

# DECAP AND FILL
# Every free site, so that the rows' wells and implants stay continuous.
# Decap goes in before detailed routing, since each has M1 shapes of its own,
# and the one-site filler closes the gaps that no decap fits. Each Vt's
# implant needs its own cells.
proc place_fill {} {
  set fill_cells {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

# DRC REPORT
# The router's report, one record a violation:
#   violation type: Short
#     srcs: net:a net:b inst:c
#     bbox = (x1, y1) - (x2, y2) on Layer M2
# (comment lines may follow srcs). Any other line stops the flow, so that a
# change in the format can't be read as no violations.
proc read_violations {report} {
  set violations {}
  if {![file exists $report]} {
    return $violations
  }
  set source [open $report]
  set current {}
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.*)$} $text -> type]} {
      if {$current ne {}} {
        lappend violations $current
      }
      set current [dict create type $type nets {} insts {} box {} layer {}]
    } elseif {$current eq {}} {
      close $source
      error "$report:$number: record before any violation type: $text"
    } elseif {[string match "srcs:*" $text]} {
      foreach source_item [lrange [split [string range $text 5 end]] 0 end] {
        if {[regexp {^net:(.+)$} $source_item -> name]} {
          dict lappend current nets $name
        } elseif {[regexp {^inst:(.+)$} $source_item -> name]} {
          dict lappend current insts $name
        }
      }
    } elseif {[regexp {^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$} \
                 $text -> x1 y1 x2 y2 layer]} {
      dict set current box [list $x1 $y1 $x2 $y2]
      dict set current layer $layer
    } elseif {[string match "comment:*" $text] || [string match "congestion information:*" $text]} {
      continue
    } else {
      close $source
      error "$report:$number: unparsed line: $text"
    }
  }
  close $source
  if {$current ne {}} {
    lappend violations $current
  }
  foreach violation $violations {
    if {[dict get $violation box] eq {}} {
      error "$report: violation without a bbox: $violation"
    }
  }
  return $violations
}

# DETAILED ROUTE
# The count of violations left is written to drc_count.txt, and their places
# to drc.rpt.
proc route_in_detail {end_iteration} {
  global report_dir
  file delete $report_dir/drc.rpt
  detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $end_iteration -verbose 1
  if {![file exists $report_dir/drc.rpt]} {
    close [open $report_dir/drc.rpt w]
  }
  set violations [llength [read_violations $report_dir/drc.rpt]]
  set file [open $report_dir/drc_count.txt w]
  puts $file "detailed route violations $violations"
  close $file
  return $violations
}

# DRC REPAIR ON THE ROUTED DATABASE
# The router's last iterations stop improving on a few tiles where many pins
# crowd (typically where a cell's M2 pins meet its neighbours' wires). Each
# round takes up the wires of every signal net named in a violation and of
# every net on a cell within a window around it, and routes them again among
# the wires that stand, in a window that widens from round to round. The
# guides of the global route remain, so the nets keep their corridors.
proc take_up_wires {violations window} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set nets [dict create]
  foreach violation $violations {
    lassign [dict get $violation box] x1 y1 x2 y2
    lappend boxes [list [expr {round(($x1 - $window) * $dbu)}] [expr {round(($y1 - $window) * $dbu)}] \
                       [expr {round(($x2 + $window) * $dbu)}] [expr {round(($y2 + $window) * $dbu)}]]
    foreach name [dict get $violation nets] {
      dict set nets $name 1
    }
  }
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set bbox [$inst getBBox]
    set ix1 [$bbox xMin]
    set iy1 [$bbox yMin]
    set ix2 [$bbox xMax]
    set iy2 [$bbox yMax]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$ix1 <= $bx2 && $ix2 >= $bx1 && $iy1 <= $by2 && $iy2 >= $by1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  set taken 0
  set unknown 0
  foreach name [dict keys $nets] {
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

# Rounds of repair until no violation is left. Returns the count left.
proc repair_violations {violations rounds} {
  global report_dir
  set windows {0.5 2 5}
  set round 0
  while {$violations > 0 && $round < $rounds} {
    set window [lindex $windows [expr {min($round, [llength $windows] - 1)}]]
    incr round
    set found [read_violations $report_dir/drc.rpt]
    file copy -force $report_dir/drc.rpt $report_dir/drc_before_round$round.rpt
    set taken [take_up_wires $found $window]
    puts "drc repair round $round: $violations violations, wires of $taken nets taken up within $window um"
    set violations [route_in_detail 16]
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

# Master and place of every cell but fill, to find what a repair changed
proc cell_place {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation]"
}

proc cell_places {} {
  global block
  set places [dict create]
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      dict set places [$inst getName] [cell_place $inst]
    }
  }
  return $places
}
