# CLOCK BALANCE ON EXTRACTED WIRES (the top's first final round)
# The tree balances the heads' clk pins against the core registers on its
# placement estimate, with every clock wire on M5 (top_cts.tcl). On the
# routed top, read on the sign-off's parasitics at the slow corner, the core
# registers' mean arrival came 64 ps earlier than that estimate (798.6
# against 862.9 ps; an estimate on M6 gives 801.7), while the heads' branch
# kept to it within 3 to 23 ps (its pins at 523.9 to 545.4 against 520.6 to
# 522.9 ps). The global route's estimate did not show it either (core 820.4,
# heads' pins 451.0 to 452.7 ps). The heads' port registers then stood 67 to
# 88 ps after the core registers at the slow corner and 77 to 95 ps at the
# fast one, and hold into the heads missed by 37.7 ps at the fast corner in
# 428 endpoints (run record *Head and top closure*).
#
# The remedy is the one that the tree's own balance applies: delay stages
# (BUFx4) at the register tree's root, so that every core register moves
# by the same amount and no path inside the core changes. How much is read
# here, on the extracted wires, before any cell changes: the root's cell
# delay is scaled by timing derates so that it grows by a trial amount at
# the fast corner, and the trial that gives the best worst hold slack
# across the heads' boundary (into the heads' pins, and from their clk) at
# either corner is kept (setup across the boundary is reported beside it).
# Stages are then inserted one at a time until their
# delay at the fast corner is within half a stage of that amount. The
# stages' own nets are not yet extracted, so their delay is read with pin
# loads only; the next round extracts everything again.

# CLOCK RULES
# The tree's builder gives its nets non-default rules (double spacing). On
# the routed top, the detailed router run again with no change at all met
# some 2,000 metal spacing violations in its first iteration, between those
# clock nets' M1 and M2 shapes and the rails, and each final round's route
# that started from there stopped with DRT-1231 on a scan pin in its third;
# with the rules taken off every net first, the same run met none (run
# record *Head and top closure*). The wires keep the width and spacing they
# were drawn with; the rules come off before this round's route, and the
# rounds after it read the database without them.
proc clear_clock_rules {} {
  global block
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "clock rules: non-default rule taken off $cleared nets"
  return $cleared
}

proc boundary_worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "clock balance: no path found for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc boundary_hold {} {
  set into [boundary_worst -path_delay min -to [get_pins u_head*/*]]
  set out [boundary_worst -path_delay min -from [get_pins u_head*/clk]]
  return [list $into $out]
}

# The register tree's root cells: the loads of the clock port buffer's net
# other than the heads' branch.
proc register_root_cells {} {
  global block
  set port_net [[$block findBTerm clk] getNet]
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set buffer_net [[[$iterm getInst] findITerm Y] getNet]
    foreach load [$buffer_net getITerms] {
      if {[$load isInputSignal] && ![string match head_clock* [[$load getInst] getName]]} {
        lappend roots [$load getInst]
      }
    }
  }
  if {![llength $roots]} {
    error "clock balance: no register tree root found on the clk port buffer's net"
  }
  return $roots
}

# WHERE THE STAGES GO
# The final round takes up the wires of every net that crosses a new cell
# and of every net whose pins change (route_final.tcl), and those nets are
# routed again whole, the clock root's net among them (from the clk port
# buffer at the die's west edge, 138 um). On the top of commit 6358d72 the
# first root (wire6421) stands in u_requant under long M2 runs (run record
# *Read data across a core reset*):
# - beside the root, the stages took up u_requant/_11580_ (eleven pins over
#   106 um) and net3219 (96 um), and the round's route stopped at the same
#   34 shorts along those two nets in every iteration and repair round;
# - in the run of fill that no net crosses, 4.6 um below the root, the root
#   net's new route ran in the port buffer's row band, where M4 and M6 were
#   full, and stopped at 34 violations, 32 of them on that net.
# The stages therefore go into a run of fill in the root's own row or the
# rows next to it, within 15 um, where the nets that cross it on M1 and M2
# span the least (sum of their pins' half perimeters), the nearest first
# among equals. The legalizer puts them into that run, since the other
# cells are locked and fill is taken out first.
proc stage_location {root count report} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set width [[[$block getDataBase] findMaster BUFx4_ASAP7_75t_L] getWidth]
  set need [expr {$width * $count}]
  lassign [$root getLocation] rx ry
  set reach [expr {15 * $dbu}]
  set row [[$root getMaster] getHeight]
  # Runs of fill in each row within reach, from the fill cells' outlines.
  set rows {}
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $rx) > $reach || abs([$box yMin] - $ry) > $row} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set runs {}
  dict for {y cells} $rows {
    set start -1
    set end -1
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x1 x2 y2
      if {$x1 != $end} {
        if {$start >= 0 && $end - $start >= $need} {
          lappend runs [list $start $y [expr {$start + $need}] $top]
        }
        set start $x1
      }
      set end $x2
      set top $y2
    }
    if {$start >= 0 && $end - $start >= $need} {
      lappend runs [list $start $y [expr {$start + $need}] $top]
    }
  }
  if {![llength $runs]} {
    error "clock balance: no run of fill for $count stages within 15 um of [$root getName] in its row or the rows next to it"
  }
  # The nets crossing each run, in one pass over the wires.
  set window [list [expr {$rx - $reach - $need}] [expr {$ry - 2 * $row}] [expr {$rx + $reach + $need}] [expr {$ry + 3 * $row}]]
  lassign $window wx1 wy1 wx2 wy2
  set crossing [lrepeat [llength $runs] {}]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hits {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $pshape]} {
        lassign [wire_layer_box $pshape] layer x1 y1 x2 y2
        if {$layer ni {M1 M2} || $x2 <= $wx1 || $x1 >= $wx2 || $y2 <= $wy1 || $y1 >= $wy2} {
          continue
        }
        set i 0
        foreach run $runs {
          lassign $run bx1 by1 bx2 by2
          if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
            dict set hits $i 1
          }
          incr i
        }
      }
    }
    foreach i [dict keys $hits] {
      lset crossing $i [concat [lindex $crossing $i] [list $net]]
    }
  }
  set best {}
  set i 0
  foreach run $runs {
    lassign $run bx1 by1
    set distance [expr {abs($bx1 - $rx) + abs($by1 - $ry)}]
    set span 0
    foreach net [lindex $crossing $i] {
      set span [expr {$span + [pin_span $net]}]
    }
    set key [list $span $distance $bx1 $by1 [lindex $crossing $i]]
    if {$best eq {} || $span < [lindex $best 0] || ($span == [lindex $best 0] && $distance < [lindex $best 1])} {
      set best $key
    }
    incr i
  }
  lassign $best span distance bx by nets
  set location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
  puts $report [format "stage location: %.3f %.3f um, %.2f um from %s, in one of %d runs of fill; crossed on M1 and M2 by %d nets spanning %.1f um: %s" \
    {*}$location [expr {$distance / double($dbu)}] [$root getName] [llength $runs] [llength $nets] [expr {$span / double($dbu)}] \
    [lmap net $nets {$net getName}]]
  return $location
}

# THE ROOT NET'S CORRIDOR
# The root's net (clk_root6405 on the top of commit 6358d72, from the clk
# port buffer at x = 2.4 um to the root, 138 um) changes pins when the
# stages go in, so the incremental global route routes it again. Its new
# guides ran in the port buffer's gcell row (y = 149 to 153 um), where M6
# and M4 were full with other nets' long runs (net3582, u_passthru/net5246),
# and the round's route stopped at 34 and 37 violations, 26 to 32 of them
# shorts of that net along those runs; its routed wires ran on M6 at
# y = 156.0 and 156.4 um, in the gcell row of the root (run record *Read
# data across a core reset*). Its guides from before the change are
# therefore put back after the global route, and each guide at the root's
# input pin is stretched to cover the first stage's input pin too. The final
# rounds' script (route_final.tcl) is shared with the head, so the round's
# global_route command is wrapped here, in the file that only the balance
# round reads, rather than changed there.
proc keep_root_guides {net pin} {
  set ::balance_root_net $net
  lassign [$pin getAvgXY] found x y
  set ::balance_root_pin [list $x $y]
  set ::balance_root_guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend ::balance_root_guides [list [$guide getLayer] [expr {$via eq "NULL" ? [$guide getLayer] : $via}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
}

if {[info commands ::balance_global_route] eq ""} {
  rename ::global_route ::balance_global_route
  proc ::global_route {args} {
    ::balance_global_route {*}$args
    if {"-end_incremental" in $args && [info exists ::balance_root_net]} {
      restore_root_guides
    }
  }
}

proc restore_root_guides {} {
  set net $::balance_root_net
  set stage_pin {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_balance_* [[$iterm getInst] getName]]} {
      set stage_pin $iterm
    }
  }
  if {$stage_pin eq {}} {
    error "clock balance: no stage on the root's net [$net getName]"
  }
  lassign [$stage_pin getAvgXY] found sx sy
  lassign $::balance_root_pin rx ry
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set stretched 0
  foreach record $::balance_root_guides {
    lassign $record layer via x1 y1 x2 y2 congested
    if {$rx >= $x1 && $rx <= $x2 && $ry >= $y1 && $ry <= $y2} {
      set x1 [expr {min($x1, $x1 + $sx - $rx)}]
      set x2 [expr {max($x2, $x2 + $sx - $rx)}]
      set y1 [expr {min($y1, $y1 + $sy - $ry)}]
      set y2 [expr {max($y2, $y2 + $sy - $ry)}]
      incr stretched
    }
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via $box $congested
  }
  if {!$stretched} {
    error "clock balance: no guide of [$net getName] at the root's input pin"
  }
  puts [format "clock balance: %d guides of %s put back, %d of them stretched by %.2f, %.2f um to the stage's pin" \
    [llength $::balance_root_guides] [$net getName] $stretched \
    [expr {($sx - $rx) / 1000.0}] [expr {($sy - $ry) / 1000.0}]]
}

# Half the perimeter of the box round a net's pins, in database units.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc pin_arrival_min {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

proc balance_head_clock {report_dir} {
  global block
  clear_clock_rules
  set roots [register_root_cells]
  set report [open $report_dir/clock_balance.txt w]
  # The fast corner's early delay of each root cell, and the SDC's derates
  # that stand on it.
  set early 0.95
  set late 1.05
  set delays {}
  foreach root $roots {
    set name [$root getName]
    set delay [expr {([pin_arrival_min $name/Y] - [pin_arrival_min $name/A]) / $early}]
    if {$delay <= 0} {
      error "clock balance: root $name has no delay at the fast corner"
    }
    lappend delays $delay
  }
  puts $report "register tree roots: [lmap root $roots {$root getName}]"
  set best_trial 0
  set best_slack -1e9
  for {set trial 0} {$trial <= 120} {incr trial 5} {
    foreach root $roots delay $delays {
      set scale [expr {1.0 + $trial / $delay}]
      set_timing_derate -early -cell_delay -clock [expr {$early * $scale}] [get_cells [$root getName]]
      set_timing_derate -late -cell_delay -clock [expr {$late * $scale}] [get_cells [$root getName]]
    }
    lassign [boundary_hold] into out
    set worst [expr {min($into, $out)}]
    set setup_into [boundary_worst -path_delay max -to [get_pins u_head*/*]]
    set setup_out [boundary_worst -path_delay max -from [get_pins u_head*/clk]]
    puts $report [format "trial %3d ps at the fast corner: hold into the heads %6.1f ps, out of them %6.1f ps; setup into %6.1f ps, out of them %6.1f ps" \
      $trial $into $out $setup_into $setup_out]
    if {$worst > $best_slack + 0.5} {
      set best_slack $worst
      set best_trial $trial
    }
  }
  foreach root $roots {
    set_timing_derate -early -cell_delay -clock $early [get_cells [$root getName]]
    set_timing_derate -late -cell_delay -clock $late [get_cells [$root getName]]
  }
  puts $report [format "chosen: %d ps at the fast corner, worst boundary hold %.1f ps" $best_trial $best_slack]

  # STAGES
  # Inserted at the roots' inputs, near the first root, in the free run of
  # row that the fewest routed nets cross (stage_location). With several
  # roots, one chain drives them all.
  set loads [lmap root $roots {$root findITerm A}]
  set first_root [lindex $roots 0]
  keep_root_guides [[$first_root findITerm A] getNet] [$first_root findITerm A]
  set location [stage_location $first_root [expr {int(ceil($best_trial / 14.0)) + 1}] $report]
  set chain 0.0
  set stage_delay 0.0
  set stages 0
  while {$best_trial - $chain > 0.5 * $stage_delay && $stages < 12} {
    incr stages
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -location $location -buffer_name clock_balance_$stages -net_name clock_balance_net_$stages
    set stage [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    [[$stage findITerm Y] getNet] setSigType CLOCK
    set loads [list [$stage findITerm A]]
    set before $chain
    set chain [expr {[pin_arrival_min [$first_root getName]/A] - [pin_arrival_min [$stage getName]/A]}]
    set stage_delay [expr {$chain - $before}]
    puts $report [format "stage %d: %s, chain %.1f ps at the fast corner" $stages [$stage getName] $chain]
    if {$stage_delay <= 0} {
      error "clock balance: stage [$stage getName] adds no delay"
    }
  }
  puts $report "stages: $stages"
  close $report
  foreach line [split [string trim [read [set source [open $report_dir/clock_balance.txt]]]] "\n"] {
    puts "clock balance: $line"
  }
  close $source
  return $stages
}
