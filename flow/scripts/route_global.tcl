# Head routing, first step: global route, skew trim against the routed
# wires, and a second whole global route.
source $::env(FLOW_SCRIPTS)/route_setup.tcl

# PIN-EDGE KEEP-OUT
# Every route of this floorplan, and every repair round on it, left its last
# violations along the pin edges of the two state SRAMs whose corners face
# the die's middle: wires running up the channel right beside the edge
# landed their vias on M4 within the spacing of the macro's M4 obstruction
# and of its pins, and M2 and M3 wires clipped the macro's corner. A strip
# 0.15 um wide (four M3 tracks) along each SRAM's pin edge, over the macro's
# whole height, is kept free of M2, M3 and M5 from the global route on, so
# that no wire runs along the edge; the pins' own stubs cross it on M4. With
# M2 and M3 alone kept free, the route left 19 violations there, each the M4
# landing of an M5 wire 0.03 um from the edge. The macros have no
# obstruction on M5. No standard cell may stand under a strip, since its
# pins need M2.
set strip_width [expr {round(0.15 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$bbox xMin] + $strip_width} {
      incr left
    } elseif {[$pin xMax] >= [$bbox xMax] - $strip_width} {
      incr right
    } else {
      error "[$inst getName]: pin [[$iterm getMTerm] getName] on neither side edge"
    }
  }
  if {$left > 0 && $right > 0} {
    error "[$inst getName]: pins on both side edges"
  }
  if {$right > 0} {
    set strip [list [$bbox xMax] [$bbox yMin] [expr {[$bbox xMax] + $strip_width}] [$bbox yMax]]
  } else {
    set strip [list [expr {[$bbox xMin] - $strip_width}] [$bbox yMin] [$bbox xMin] [$bbox yMax]]
  }
  lassign $strip sx1 sy1 sx2 sy2
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMin] < $sx2 && [$obox xMax] > $sx1 && [$obox yMin] < $sy2 && [$obox yMax] > $sy1} {
      error "[$inst getName]: [$other getName] stands under its pin-edge strip"
    }
  }
  foreach layer {M2 M3 M5} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$strip
  }
  incr strips
}
puts "pin-edge keep-out: $strips strips of [expr {$strip_width / double($dbu)}] um on M2, M3 and M5"

# GLOBAL ROUTE
pin_access
write_overflow [route_globally congestion]

# SKEW TRIM WITH ROUTED WIRES
# The tree was balanced with wires estimated on M5. Routed, the gated
# branches came out 50 to 70 ps later than the ungated one at the slow
# corner, and the global route's estimate was within 15 ps of extraction,
# so the leaves are trimmed again against it. The trim buffers stand at
# their leaf driver's input, so the routed wires still hold for the
# rounds. Routing a thousand new clock nets incrementally had not ended
# after 55 minutes, so the whole design is routed again afterwards,
# which takes ten.
estimate_parasitics -global_routing
set target [register_target]
trim_clock_leaves $target 8 -global_routing

# FAR REGISTERS
# A leaf that reaches a register over a long wire left 168 ps of clock slew
# at the typical corner on the routed head, at port registers of u_ingress.
# Each register whose clock edge takes more than 50 ps at the slow corner on
# the placement's estimate gets a BUFx4 of its own beside it. (The routed
# estimate no longer holds here: the trim's new nets have no route yet.)
estimate_parasitics -placement
set far 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[get_property [pin_of $clock_pin] slew_max] > 50.0} {
    incr far
    lassign [location $clock_pin] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [pin_of $clock_pin] \
      -location [list $x $y] -buffer_name clock_far_$far -net_name clock_far_net_$far
  }
}
foreach net [$block getNets] {
  if {[string match clock_far_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "far registers: $far with a clock buffer of their own"
detailed_placement -max_displacement {60 60}
write_overflow [route_globally congestion_trim]

report_design_area
write_db $::env(OUTPUT_DB)
