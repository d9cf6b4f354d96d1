# The session of the top's final rounds (route_final): the routing session,
# and the derate of the heads' timing models (lae_top.views.sdc), so that the
# repairs on extracted wires see hold out of the heads as flat timing does.
source $::env(FLOW_SCRIPTS)/top_route_setup.tcl
read_sdc $::env(VIEWS_SDC_FILE)

# HOLD INTO THE HEADS
# The models' hold checks at the heads' input pins read better than flat
# timing of both netlists: on the top whose final rounds first ran with the
# derate above, u_head5/cmd_flags[0] read +7.95 ps at FF through the model
# and -1.34 ps flat (its check 136.0 ps after the clock pin in the model,
# 144.8 ps flat). The timing round therefore repairs hold into the heads
# with 10 ps more than the top's own 8 ps of hold uncertainty, on the heads'
# clock pins only; the other rounds, the reports and sign-off keep the
# constraints as they are.
if {$::env(FINAL_REPAIR) eq "timing"} {
  set head_clock_pins [get_pins {u_head0/clk u_head1/clk u_head2/clk u_head3/clk u_head4/clk u_head5/clk u_head6/clk u_head7/clk}]
  if {[llength $head_clock_pins] != 8} {
    error "the heads' clock pins were not found"
  }
  set_clock_uncertainty -hold 18 $head_clock_pins
}

# GUIDES OF THE NETS ROUTED AGAIN
# Each round opens the incremental global route before its repair and ends
# it before its route (route_final.tcl). The end gives every net on a
# changed cell new guides, routed on the global router's model of the
# routed top, and takes up its wires. On this top those new guides did not
# match the tracks that the detailed route had left free: the balance
# round's stages moved the clock root's net (150 um) into a gcell row whose
# M4 and M6 tracks other nets' long runs held, and 26 to 32 shorts of that
# net stood there in every iteration; with its old guides put back, 2 did
# (run record *Read data across a core reset*). The timing round with 50
# changed cells then stopped at 632 violations, the same in two repair
# rounds of 632 and 6,146 nets taken up.
# So every net that is routed again and whose pins all lie within its
# guides from before the round gets those guides back: its old corridor,
# where its own wires were. A new net, or one with a pin outside its old
# guides, keeps the new ones.
proc snapshot_guides {} {
  global block
  set ::final_guides [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set records {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend records [list [$guide getLayer] [expr {$via eq "NULL" ? [$guide getLayer] : $via}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $records]} {
      dict set ::final_guides [$net getName] $records
    }
  }
  puts "final guides: guides of [dict size $::final_guides] routed nets kept"
}

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc restore_guides {} {
  global block
  set again 0
  set restored 0
  set kept {}
  dict for {name records} $::final_guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      continue
    }
    incr again
    set covered 1
    foreach point [pin_points $net] {
      lassign $point x y
      set inside 0
      foreach record $records {
        lassign $record layer via x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set covered 0
        break
      }
    }
    if {!$covered} {
      lappend kept $name
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach record $records {
      lassign $record layer via x1 y1 x2 y2 congested
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      odb::dbGuide_create $net $layer $via $box $congested
    }
    incr restored
  }
  puts "final guides: $again nets of the routed top to be routed again; $restored get their guides from before the round back, [llength $kept] with a pin outside them keep the new ones: [lrange $kept 0 19]"
}

if {[info commands ::final_global_route] eq ""} {
  rename ::global_route ::final_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args} {
      snapshot_guides
    }
    ::final_global_route {*}$args
    if {"-end_incremental" in $args} {
      restore_guides
    }
  }
}
