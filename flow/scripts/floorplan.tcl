source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design lae_head
set_flow_rules
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Swapped before sizing, so that the outline counts their area.
scan_replace_flops

# OUTLINE
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is sized from the first placement's cell area, which repair and
# port buffers took to 1.078 times the netlist's with its scan flops (8,060
# against 7,474 um2).
set placed_growth 1.078
set outline_area [expr {($macro_area + $placed_growth * $cell_area) / 0.52}]

# Two rows (0.54 um) in y and the M5 pitch (0.048 um) in x, so that the copies
# mirrored about x keep their rails and tracks.
set height [expr {ceil(sqrt($outline_area / 1.5) / 0.54) * 0.54}]
set width [expr {ceil($height * 1.5 / 0.048) * 0.048}]
puts [format "outline: macros %.0f um2, cells %.0f um2, %.3f x %.3f um" \
  $macro_area $cell_area $width $height]

# The core keeps 16 sites (0.864 um) at the sides and four rows (1.08 um)
# above and below, where the pins come in. The macros touch its north edge.
set core_left 0.864
set core_bottom 1.08
set core_right [expr {$width - 0.864}]
set core_top [expr {$height - 1.08}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ROUTING LAYERS
# Set here so that the database carries the head's layer limit from the start
# and every later estimate uses it.
set_routing_layers -signal M2-M5 -clock M3-M5

# MACROS
# One band along the north edge. Each channel faces two pin edges, so every
# macro left of a channel is mirrored (MY) and every one right of it is not.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^([^/]+)/u_macro$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
set expected {u_state_e0 u_state_o0 u_act0 u_act1 u_weight u_decay u_state_e1 u_state_o1}
if {[lsort [dict keys $macros]] ne [lsort $expected]} {
  error "macros found: [dict keys $macros], expected: $expected"
}
foreach name $expected {
  set master [[dict get $macros $name] getMaster]
  dict set macro_width $name [expr {[$master getWidth] / double($dbu)}]
  dict set macro_height $name [expr {[$master getHeight] / double($dbu)}]
}

# Channels of 22 um. The two gaps without pins share what is left, less one
# pitch for rounding the macros onto the 0.048 um grid, where their M4 pins
# are on track.
set channel 22.0
set column [dict get $macro_width u_state_e0]
set gap [expr {floor(($core_right - $core_left - 6 * $column - 3 * $channel) / 2 / 0.048) * 0.048 - 0.048}]
if {$gap < 0} {
  error "core too narrow for the macro band: gap $gap um"
}
set x_a [expr {$core_left + $column}]
set x_b [expr {$x_a + $channel + $column + $gap + $column}]
set x_c [expr {$x_b + $channel + $column + $gap + $column}]
set band_top [expr {floor($core_top / 0.048) * 0.048}]
set band_bottom [expr {$band_top - [dict get $macro_height u_state_e0]}]
# The lower SRAM of a stack stands one pitch below the upper one. The upper
# macro's lowest pin is 48 nm above its edge, and M4 must keep 72 nm from the
# lower macro's obstruction, which counts as wide metal.
set lower_top [expr {$band_top - [dict get $macro_height u_act0] - 0.048}]

# name, west edge, top edge, orientation
set placements [list \
  u_state_e0 [expr {$x_a - $column}] $band_top MY \
  u_state_o0 [expr {$x_a + $channel}] $band_top R0 \
  u_act0 [expr {$x_b - $column}] $band_top MY \
  u_act1 [expr {$x_b - $column}] $lower_top MY \
  u_weight [expr {$x_b + $channel}] $band_top R0 \
  u_decay [expr {$x_b + $channel}] $lower_top R0 \
  u_state_e1 [expr {$x_c - $column}] $band_top MY \
  u_state_o1 [expr {$x_c + $channel}] $band_top R0]

foreach {name west top orientation} $placements {
  set inst [dict get $macros $name]
  # Rounded away from the channel
  set x [expr {ceil($west / 0.048) * 0.048}]
  if {$orientation eq "MY"} {
    set x [expr {floor(($west + $column - [dict get $macro_width $name]) / 0.048) * 0.048}]
  }
  set y [expr {$top - [dict get $macro_height $name]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# BLOCKAGES
# The upper three quarters of each channel carry the macro wiring. Soft
# blockages keep logic out of them and leave the mouth open.
set blockage_bottom [expr {round(($band_bottom + 0.25 * ($band_top - $band_bottom)) * $dbu)}]
set blockage_top [expr {round($core_top * $dbu)}]
foreach {west east} {u_state_e0 u_state_o0 u_act0 u_weight u_state_e1 u_state_o1} {
  set blockage [odb::dbBlockage_create $block \
    [[[dict get $macros $west] getBBox] xMax] $blockage_bottom \
    [[[dict get $macros $east] getBBox] xMin] $blockage_top]
  $blockage setSoft
}

# The two gaps without pins lose their rows over the same height. A buffer
# there could only reach the next gap across a macro, where no horizontal
# layer is free.
foreach {west east} {u_state_o0 u_act0 u_decay u_state_e1} {
  set gap_west [[[dict get $macros $west] getBBox] xMax]
  set gap_east [[[dict get $macros $east] getBBox] xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $blockage_bottom || [$box xMax] <= $gap_west || [$box xMin] >= $gap_east} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($gap_west - [$box xMin]) / $pitch}]
    set east_start [expr {[$box xMin] + (($gap_east - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {([$box xMax] - $east_start) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# PINS
# South edge only, on M3 and M5, grouped from west to east. Each group gets a
# share of the edge in proportion to its pins. The order inside a group is set
# again after the first global placement.
set groups {
  command {clk rst_n cmd_*}
  result {res_*}
  scan {scan_* test_mode}
}
set assigned {}
foreach {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $assigned} {
        lappend names $name
        lappend assigned $name
      }
    }
  }
  dict set members $group $names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned} {
    error "port [$bterm getName] is in no pin group"
  }
}

set start $core_left
foreach {group patterns} $groups {
  set names [dict get $members $group]
  set end [expr {$start + ($core_right - $core_left) * [llength $names] / double([llength $assigned])}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $start $end] -pin_names $names
  set start $end
}
place_pins -hor_layers M4 -ver_layers {M3 M5}

# WELL TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# POWER GRID
source $::env(FLOW_SCRIPTS)/pdn.tcl

report_design_area
write_db $::env(OUTPUT_DB)
