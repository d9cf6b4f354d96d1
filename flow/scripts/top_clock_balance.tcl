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
# The remedy moves every core register by one amount against the heads'
# clk pins, so that no path inside the core changes: the register tree is
# delayed above its first branch, the heads' branch is sped up, or both.
#
# Delay stages at the register tree's root (BUFx4, three of them for 41 ps
# at the fast corner) did that on release 1.0's top, but on the top of the
# current RTL their round's route did not converge in four tries (run record
# *Read data across a core reset*): the stages change the pins of the clock
# root's net, which runs 150 um from the clk port buffer at the die's west
# edge, and of the nets that cross them, so the round routes those nets
# again whole among wires that stand; with the root net's old guides put
# back the route still stopped at 13 violations, the same ones in each of
# three repair rounds.
#
# This round therefore changes no pin and no wire: it swaps the threshold
# voltage of clock buffers in place. ASAP7's R, L and SL variants of a cell
# have the same outline, pins and routing-layer obstructions and differ only
# in their implant layer (checked here for each swap, same_geometry), so the
# routed wires stand as they are and the round needs no route at all. Each
# step is one level of the clock tree:
# - the register tree's trunk, the cells from its root down to its first
#   branch, which every core register's clock passes, swapped to RVT
#   (slower) one at a time;
# - then the heads' branch, from the clk port buffer's net to the heads' clk
#   pins, swapped to SLVT (faster) a whole level at a time, so that the
#   eight heads move together.
# The round's session opens the incremental global route before the repair
# (route_final.tcl), and at its end the global route takes up the wires of
# every net on a cell whose master changed, a Vt swap too: on the first run
# of this round the 14 nets of the trunk and the heads' branch (every level
# that a step had swapped, kept or not) lost their wires, and the next
# round's extraction read them as bare pins (hold -149.9 ps at SS). The
# swaps are therefore made with the incremental mode closed, and it is
# opened again for the rest of the round; after the round's global route,
# every net on a swapped cell must still have its wires, or the round stops.
#
# After each step the worst hold slack across the heads' boundary (into
# the heads' pins and from their clk pins, both corners loaded, on the
# extracted wires) is read, and the steps up to the best of them are kept;
# the others are swapped back. Setup across the boundary is reported beside
# it. The timing round after this one repairs what is left with its
# margins.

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

# Cells whose outline, pins and routing-layer shapes are the same, so that
# one can stand in the other's place under the routed wires.
proc routing_shapes {shapes} {
  set found {}
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend found [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $found]
}

proc same_geometry {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  if {[routing_shapes [$a getObstructions]] ne [routing_shapes [$b getObstructions]]} {
    return 0
  }
  set terms_a [lsort [lmap term [$a getMTerms] {$term getName}]]
  set terms_b [lsort [lmap term [$b getMTerms] {$term getName}]]
  if {$terms_a ne $terms_b} {
    return 0
  }
  foreach name $terms_a {
    set pins_a {}
    foreach mpin [[$a findMTerm $name] getMPins] {
      lappend pins_a [routing_shapes [$mpin getGeometry]]
    }
    set pins_b {}
    foreach mpin [[$b findMTerm $name] getMPins] {
      lappend pins_b [routing_shapes [$mpin getGeometry]]
    }
    if {[lsort $pins_a] ne [lsort $pins_b]} {
      return 0
    }
  }
  return 1
}

# The cell's master in the threshold voltage given (R, L or SL), or "" where
# the library has none or it is the cell's own.
proc vt_master {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" other] || $other eq $name} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  if {$master eq "NULL"} {
    return ""
  }
  if {![same_geometry [$inst getMaster] $master]} {
    error "clock balance: $other differs from $name in outline, pins or routing shapes"
  }
  return $master
}

# Swaps the cells given to the threshold voltage given; returns the undo
# list of {cell master} pairs.
proc swap_vt {insts vt} {
  set undo {}
  foreach inst $insts {
    set master [vt_master $inst $vt]
    if {$master eq ""} {
      continue
    }
    lappend undo [list $inst [[$inst getMaster] getName]]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
  }
  return $undo
}

proc undo_swaps {undo} {
  foreach pair [lreverse $undo] {
    lassign $pair inst name
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$name] 0]
  }
}

# The register tree's trunk: from its root down while a cell's output net
# has one load, a buffer.
proc register_trunk {roots} {
  if {[llength $roots] != 1} {
    return $roots
  }
  set trunk $roots
  set inst [lindex $roots 0]
  while {1} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $trunk
    }
    set inst [[lindex $loads 0] getInst]
    lappend trunk $inst
  }
}

# The heads' branch in levels: the buffers from the clk port buffer's net
# down to the heads' clk pins.
proc head_branch_levels {} {
  global block
  set port_net [[$block findBTerm clk] getNet]
  set level {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [string match head_clock* [[$load getInst] getName]]} {
        lappend level [$load getInst]
      }
    }
  }
  set levels {}
  while {[llength $level]} {
    lappend levels $level
    set next {}
    foreach inst $level {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend next [$load getInst]
        }
      }
    }
    set level [lsort -unique $next]
  }
  if {![llength $levels]} {
    error "clock balance: no heads' branch found on the clk port buffer's net"
  }
  return $levels
}

# The nets on the swapped cells, checked after the round's global route.
if {[info commands ::balance_global_route] eq ""} {
  rename ::global_route ::balance_global_route
  proc ::global_route {args} {
    ::balance_global_route {*}$args
    if {"-end_incremental" in $args && [info exists ::balance_nets]} {
      set lost {}
      foreach net $::balance_nets {
        if {[$net getWire] eq "NULL"} {
          lappend lost [$net getName]
        }
      }
      if {[llength $lost]} {
        error "clock balance: the global route took up the wires of [llength $lost] nets on swapped cells: $lost"
      }
      puts "clock balance: the [llength $::balance_nets] nets on swapped cells keep their wires"
    }
  }
}

proc balance_head_clock {report_dir} {
  global block
  clear_clock_rules
  # Closed while the cells are swapped (see above).
  global_route -end_incremental
  set report [open $report_dir/clock_balance.txt w]
  set steps {}
  foreach inst [register_trunk [register_root_cells]] {
    lappend steps [list "register trunk [$inst getName]" R [list $inst]]
  }
  set i 0
  foreach level [head_branch_levels] {
    lappend steps [list "heads' branch level $i ([llength $level] cells)" SL $level]
    incr i
  }
  set line {%-44s hold into the heads %6.1f ps, out of them %6.1f ps; setup into %6.1f ps, out of them %6.1f ps}
  lassign [boundary_hold] into out
  puts $report [format $line "as routed:" $into $out \
    [boundary_worst -path_delay max -to [get_pins u_head*/*]] [boundary_worst -path_delay max -from [get_pins u_head*/clk]]]
  set best_slack [expr {min($into, $out)}]
  set best_step 0
  set undos {}
  set step 0
  foreach record $steps {
    lassign $record label vt insts
    incr step
    lappend undos [swap_vt $insts $vt]
    lassign [boundary_hold] into out
    puts $report [format $line "step $step, $label to $vt:" $into $out \
      [boundary_worst -path_delay max -to [get_pins u_head*/*]] [boundary_worst -path_delay max -from [get_pins u_head*/clk]]]
    if {min($into, $out) > $best_slack + 0.5} {
      set best_slack [expr {min($into, $out)}]
      set best_step $step
    }
  }
  # Back to the best step.
  for {set s [llength $undos]} {$s > $best_step} {incr s -1} {
    undo_swaps [lindex $undos [expr {$s - 1}]]
  }
  lassign [boundary_hold] into out
  puts $report [format "kept: steps 1 to %d, hold into the heads %.1f ps, out of them %.1f ps" $best_step $into $out]
  set swapped 0
  foreach undo [lrange $undos 0 [expr {$best_step - 1}]] {
    foreach pair $undo {
      lassign $pair inst name
      puts $report "swapped: [$inst getName] $name -> [[$inst getMaster] getName]"
      # Same outline and pins: the final round leaves the cell's wires as
      # they are, as for a cell that did not change.
      dict set ::before [$inst getName] [cell_place $inst]
      incr swapped
    }
  }
  puts $report "cells swapped: $swapped"
  set ::balance_nets {}
  foreach undo [lrange $undos 0 [expr {$best_step - 1}]] {
    foreach pair $undo {
      foreach iterm [[lindex $pair 0] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $::balance_nets} {
          if {[$net getWire] eq "NULL"} {
            error "clock balance: [$net getName] on a swapped cell has no wires"
          }
          lappend ::balance_nets $net
        }
      }
    }
  }
  global_route -start_incremental
  close $report
  foreach line [split [string trim [read [set source [open $report_dir/clock_balance.txt]]]] "\n"] {
    puts "clock balance: $line"
  }
  close $source
  return $swapped
}
