# PIN GROUPS
# edge, port patterns, lowest y, highest y (um), from south to north.
# Ingress sits above the spine and egress below it, the pass-through bus, the
# clocks and scan in the spine's own height, and the ring at the south-west
# corner, from where it runs up the west channel.
set pin_pitch 0.2
set pin_groups {}

proc add_group {edge patterns low high} {
  lappend ::pin_groups $edge $patterns $low $high
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    # bit order, so that a bus runs straight to its registers
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set ring_ports [port_names {ring_*}]
add_group left {ring_*} 1.0 [expr {1.0 + [llength $ring_ports] * $pin_pitch}]

set egress_ports [port_names {out_*}]
add_group left {out_*} [expr {$spine_bottom - [llength $egress_ports] * $pin_pitch}] $spine_bottom

add_group left {scan_* test_mode rst_n clk pt_clk pt_in_*} $spine_bottom $spine_top

set ingress_ports [port_names {in_*}]
add_group left {in_*} $spine_top [expr {$spine_top + [llength $ingress_ports] * $pin_pitch}]

add_group right {pt_out_*} $spine_bottom $spine_top

# PLACEMENT
set assigned {}
foreach {edge patterns low high} $pin_groups {
  set names [port_names $patterns]
  foreach name $names {
    if {[dict exists $assigned $name]} {
      error "port $name is in two pin groups"
    }
    dict set assigned $name $edge
  }
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $low $high] -pin_names $names -group -order
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $assigned [$bterm getName]]} {
    error "port [$bterm getName] is in no pin group"
  }
}
# One layer a side. With M4 and M6 together the placer steps both by their
# common multiple (0.384 um), too coarse for 834 pins on the west edge.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks

# Every pin must have landed on its planned edge.
set misplaced {}
foreach bterm [$block getBTerms] {
  if {![dict exists $assigned [$bterm getName]]} continue
  set edge [dict get $assigned [$bterm getName]]
  set box [$bterm getBBox]
  set on_edge [expr {$edge eq "left" ? [$box xMin] == 0 : [$box xMax] == [dbu $die_width]}]
  if {!$on_edge} {
    lappend misplaced [$bterm getName]
  }
}
if {[llength $misplaced]} {
  error "[llength $misplaced] pins off their planned edge: [lrange $misplaced 0 4]"
}
