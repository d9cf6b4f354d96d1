# Routing, last step: timing repair on extracted wires, and the final
# database. The top runs it in its own session (ROUTE_SETUP).
if {[info exists ::env(ROUTE_SETUP)]} {
  source $::env(FLOW_SCRIPTS)/$::env(ROUTE_SETUP)
} else {
  source $::env(FLOW_SCRIPTS)/route_setup.tcl
}
source $::env(FLOW_SCRIPTS)/route_detail_procs.tcl
source $::env(FLOW_SCRIPTS)/route_drc_procs.tcl

# FILL
# Placed again with the recipe the level used before detailed routing, so
# that every gap the repair left alone gets the same cells.
proc refill {} {
  if {[info exists ::env(ROUTE_SETUP)]} {
    place_top_fill
  } else {
    place_fill
  }
}

# REPAIR ON EXTRACTED WIRES
# The global route's estimate left a few paths off by tens of ps. Setup
# and hold are repaired once more on the extracted wires. The wires of
# every net on a new, resized or moved cell are taken up, and those nets
# are routed again among fresh fill.
# The wires are extracted in a session of their own (extract.tcl) and read
# here into each corner. A detailed route in the session that ran
# extract_parasitics met 440,014 violations on the clean routed top, and
# extract_parasitics annotates one corner only.
# FINAL_REPAIR names the round:
#   balance    the top's register tree delayed at its root against the
#              heads' branch, as measured on the extracted wires
#              (top_clock_balance.tcl);
#   timing     slew, setup and hold repair on the extracted wires;
#   repeaters  a repeater halfway along each two-pin net whose load pin is
#              within 5% of the slew limit, and the wires of the nets in the
#              step before's violations taken up (the head's second round);
#   none       the database as routed: the step only checks it and writes
#              it, with the violations that the step before left (INPUT_DRC).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PARASITICS)
}
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
set before [cell_places]
global_route -start_incremental
file copy -force $::env(INPUT_DRC) $report_dir/drc.rpt

# Pins whose slew stands within the fraction given of the limit (the
# libraries' 320 ps), from the tool's own report, read strictly.
proc slew_violators {fraction} {
  global report_dir
  set_max_transition [expr {320.0 * (1.0 - $fraction)}] [current_design]
  tee -quiet -file $report_dir/slew_violators.rpt {report_check_types -max_slew -violators}
  set pins {}
  set source [open $report_dir/slew_violators.rpt]
  while {[gets $source line] >= 0} {
    set text [string trim $line]
    if {$text eq "" || $text eq "max slew" || [regexp {^-+$} $text] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $text]} {
      continue
    }
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $text -> pin]} {
      close $source
      error "$report_dir/slew_violators.rpt: unparsed line: $text"
    }
    lappend pins $pin
  }
  close $source
  return $pins
}

# LONG-WIRE REPEATERS
# On the routed head the last slew misses stood at the far end of two-pin
# nets some 160 um long (from the lane band's west half to the pins of
# u_state_e1 in channel C, 37 fF of wire), where the timing repair had put
# its buffer beside the driver. A strong buffer goes halfway along the
# driver-to-load path, on whichever of its two L-shaped paths has its
# midpoint clear of the macros.
proc in_macro {x y} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] - 2000 && $x <= [$box xMax] + 2000 && $y >= [$box yMin] - 2000 && $y <= [$box yMax] + 2000} {
        return 1
      }
    }
  }
  return 0
}

# On the routed top the misses stood on nets of other kinds too: a hold
# buffer's own output, 55 um from its one load (the pin named is the
# driver, so the repeater goes on its net's load), and two scan-enable nets
# of 23 and 39 pins whose clusters of flops lie within 50 um of a strong
# driver while one clock gate's enable lies 60 to 70 um beyond the rest
# (0.357 and 0.334 ns at that pin, 0.31 ns at the cluster's far end). For
# such a net the loads that stand at least SPLIT_GAP um further from the
# driver than the next load, and within SPLIT_GAP um of the violating pin,
# get a buffer of their own at the nearest pin of the rest of the net,
# where the net's wire to them branches off (record *Head and top closure*).
set split_gap 20.0

proc pin_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  return [[$iterm getInst] getLocation]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc split_far_loads {sta_pin net load count} {
  global block split_gap
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {$split_gap * $dbu}]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $driver] != 1 || [llength [$net getBTerms]] != 0} {
    puts "repeaters: [$net getName] left, it has [llength $driver] cell drivers and [llength [$net getBTerms]] ports"
    return {}
  }
  set origin [pin_xy $driver]
  set target [pin_xy $load]
  set near {}
  set far {}
  set reach [manhattan $origin $target]
  foreach iterm $loads {
    set xy [pin_xy $iterm]
    if {[manhattan $origin $xy] >= $reach - $gap && [manhattan $xy $target] <= $gap} {
      lappend far $iterm
    } else {
      lappend near [list $iterm $xy]
    }
  }
  # The far group must stand clear of the rest by the gap.
  set tap $origin
  set tap_distance [manhattan $origin $target]
  set nearest_reach 0
  foreach entry $near {
    lassign $entry iterm xy
    set reach_near [manhattan $origin $xy]
    set nearest_reach [expr {max($nearest_reach, $reach_near)}]
    if {[manhattan $xy $target] < $tap_distance} {
      set tap $xy
      set tap_distance [manhattan $xy $target]
    }
  }
  set far_reach $reach
  foreach iterm $far {
    set far_reach [expr {min($far_reach, [manhattan $origin [pin_xy $iterm]])}]
  }
  if {$near eq {} || $far_reach - $nearest_reach < $gap || [in_macro {*}$tap]} {
    puts [format "repeaters: %s left, its %d loads stand in no group %.0f um beyond the rest" \
      [$net getName] [llength $loads] $split_gap]
    return {}
  }
  # The timer's pins of the far loads (the database escapes brackets in
  # instance names, the timer does not).
  set far_pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $sta_pin]] {
    if {[lsearch -exact $far [sta::sta_to_db_pin $pin]] >= 0} {
      lappend far_pins $pin
    }
  }
  if {[llength $far_pins] != [llength $far]} {
    error "repeaters: [llength $far] far loads on [$net getName], [llength $far_pins] found by the timer"
  }
  set place [list [expr {[lindex $tap 0] / double($dbu)}] [expr {[lindex $tap 1] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $far_pins -location $place \
    -buffer_name eco_repeater_$count -net_name eco_repeater_net_$count
  puts [format "repeaters: eco_repeater_%d at (%.2f, %.2f) um on net %s, driving %d of its %d loads, %.1f um beyond the rest" \
    $count {*}$place [$net getName] [llength $far] [llength $loads] [expr {($far_reach - $nearest_reach) / $dbu}]]
  return $far
}

proc long_wire_repeaters {pins} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set nets {}
  foreach name $pins {
    # The timer's name: the database escapes a bracket in an instance's name.
    set sta_pin [get_pins -quiet $name]
    if {$sta_pin eq "" || [set load [sta::sta_to_db_pin $sta_pin]] eq "NULL" || $load eq ""} {
      error "slew violator $name is not an instance pin"
    }
    set net [$load getNet]
    if {[lsearch -exact $nets [$net getName]] >= 0} {
      puts "repeaters: $name left, its net [$net getName] was handled"
      continue
    }
    lappend nets [$net getName]
    set iterms [$net getITerms]
    if {[$load isOutputSignal] && [llength $iterms] == 2} {
      set load [lindex $iterms [expr {[lindex $iterms 0] eq $load ? 1 : 0}]]
      foreach pin [get_pins -of_objects [get_nets -of_objects $sta_pin]] {
        if {[sta::sta_to_db_pin $pin] eq $load} {
          set name [get_full_name $pin]
        }
      }
      puts "repeaters: $name, the load of the driver named, takes its place"
    }
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
      if {[llength [split_far_loads $sta_pin $net $load [expr {$count + 1}]]] > 0} {
        incr count
      }
      continue
    }
    set driver [lindex $iterms [expr {[lindex $iterms 0] eq $load ? 1 : 0}]]
    lassign [$driver getAvgXY] found x1 y1
    lassign [$load getAvgXY] found x2 y2
    set half [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / 2.0}]
    set place {}
    # Horizontal first, then vertical first.
    foreach {ax ay bx by} [list $x1 $y1 $x2 $y1 $x1 $y1 $x1 $y2] {
      set first [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$half <= $first} {
        set t [expr {$first > 0 ? $half / $first : 0}]
        set x [expr {$ax + ($bx - $ax) * $t}]
        set y [expr {$ay + ($by - $ay) * $t}]
      } else {
        set rest [expr {$half - $first}]
        set x [expr {$bx + ($x2 - $bx) * $rest / max(1.0, abs($x2 - $bx) + abs($y2 - $by))}]
        set y [expr {$by + ($y2 - $by) * $rest / max(1.0, abs($x2 - $bx) + abs($y2 - $by))}]
      }
      if {![in_macro $x $y]} {
        set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        break
      }
    }
    if {$place eq {}} {
      puts "repeaters: $name left, both midpoints of its net [$net getName] lie at a macro"
      continue
    }
    incr count
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins [get_pins $name] -location $place \
      -buffer_name eco_repeater_$count -net_name eco_repeater_net_$count
    puts [format "repeaters: eco_repeater_%d at (%.2f, %.2f) um on net %s, %.1f um from driver to load" \
      $count {*}$place [$net getName] [expr {2.0 * $half / $dbu}]]
  }
  return $count
}

switch $::env(FINAL_REPAIR) {
  balance {
    source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl
    balance_head_clock $report_dir
  }
  timing {
    # Small margins only, since each changed cell takes up its nets and those
    # crossing it: on the routed head 360 pins stand above 80% of the slew
    # limit and 8 above it. Hold keeps 5 ps, a little of what flat timing
    # reads worse inside a block than the block alone. On the head routed with
    # the pin-edge keep-out, 9 endpoints stood under 0 ps at FF, 17 under
    # 5 ps, 55 under 10 ps and 864 under 15 ps (the global route's repair
    # leaves them at its own 10 ps margin); with 15 ps the step inserted 876
    # delay cells, took up some 3,000 nets and its route did not converge
    # (record *Head and top closure*).
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 5 -repair_tns 100
    unset_dont_use [get_lib_cells */HB*_ASAP7*]
    repair_timing -hold -hold_margin 5
  }
  repeaters {
    set pins [slew_violators 0.05]
    puts "repeaters: [llength $pins] pins within 5% of the slew limit"
    puts "repeaters: [long_wire_repeaters $pins] inserted"
    # The step before's violations: the wires of the nets that they name and
    # of those crossing their boxes are taken up, with no window around them
    # (a window of 0.5 um took up 146 nets for 7 violations on the head).
    set violations [read_violations $::env(INPUT_DRC)]
    if {$violations ne {}} {
      puts "repeaters: wires of [take_up_wires $violations 0] nets in [llength $violations] violations taken up"
    }
  }
  none {
    puts "repair: none (FINAL_REPAIR = none)"
  }
  default {
    error "FINAL_REPAIR is $::env(FINAL_REPAIR), not balance, timing, repeaters or none"
  }
}
set changed [expr {[cell_places] ne $before}]
if {$changed} {
  remove_fillers
  # Cells that the repair left as they were are locked while the new and
  # resized ones are legalized, so that only those move. Legalized freely,
  # the top's 146 changed cells moved neighbours enough to take up 552 nets.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_place $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {60 60}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_place $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  # New, resized and moved cells land on wires that stand; the nets that
  # cross them are taken up too (on the routed head, 374 nets over 129
  # cells), so that the router does not meet their pins blocked.
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || ([dict exists $before $name] && [dict get $before $name] eq [cell_place $inst])} {
      continue
    }
    lappend changed_insts $inst
  }
  set crossing [take_up_crossing $changed_insts]
  puts "repair: wires of $touched nets taken up, and of $crossing nets crossing [llength $changed_insts] changed cells"
  refill
}
set taken_up [expr {$::env(FINAL_REPAIR) eq "repeaters" && [read_violations $::env(INPUT_DRC)] ne {}}]
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
set violations [llength [read_violations $report_dir/drc.rpt]]
if {$changed || $taken_up} {
  set violations [repair_violations [route_repair_round 16] $::env(DRC_REPAIR_ROUNDS)]
}
set file [open $report_dir/drc_count.txt w]
puts $file "detailed route violations $violations"
close $file

# FINAL DATABASE
# Every cell on its supplies and legal, as sign-off reads it. With
# violations left, the database is written as .failed (finish_detail).
global_connect
check_placement
finish_detail $violations

report_design_area
write_db $::env(OUTPUT_DB)
