# Procedures of the routing steps from detailed routing on: the head's
# route_detail, the top's top_route_detail, and route_drc_repair and
# route_final for both. The fill procedure serves the head only; the top
# fills in its global step (place_top_fill). The DRC repair's own
# procedures are in route_drc_procs.tcl, so that editing them reruns no
# detailed route.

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
# to drc.rpt. The router also writes its violations after each iteration
# (drc.rpt-N), so that a route that stalls shows where.
proc route_in_detail {end_iteration} {
  global report_dir
  file delete $report_dir/drc.rpt
  detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $end_iteration -verbose 1
  if {![file exists $report_dir/drc.rpt]} {
    close [open $report_dir/drc.rpt w]
  }
  set violations [llength [read_violations $report_dir/drc.rpt]]
  set file [open $report_dir/drc_count.txt w]
  puts $file "detailed route violations $violations"
  close $file
  return $violations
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
