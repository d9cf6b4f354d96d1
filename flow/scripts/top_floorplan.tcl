source $::env(FLOW_SCRIPTS)/libraries.tcl

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(HEAD_LEF)
read_verilog $::env(NETLIST)
link_design lae_top
set_flow_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# HEADS
set heads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lae_head"} {
    dict set heads [$inst getName] $inst
  }
}
set expected {u_head0 u_head1 u_head2 u_head3 u_head4 u_head5 u_head6 u_head7}
if {[lsort [dict keys $heads]] ne $expected} {
  error "lae_head instances found: [lsort [dict keys $heads]], expected: $expected"
}
set head_master [[dict get $heads u_head0] getMaster]
set head_width [um [$head_master getWidth]]
set head_height [um [$head_master getHeight]]
if {abs($head_height / 0.54 - round($head_height / 0.54)) > 1e-6} {
  error "head height $head_height um is not a whole number of row pairs"
}

# OUTLINE
# Heads sit on a 0.144 um grid in x, the smallest step that keeps both their
# M3 (0.036 um) and M5 (0.048 um) pins on the top's tracks. The channels are
# rounded down to it, so none is wider than 12 um. Off that grid, place_macro
# would move a head east onto it, and it stops on a pin that no shift puts on
# track (MPL-0005).
set macro_step 0.144
set channel_limit 12.0
set spine_target 48.0
set column_pitch [expr {floor(($head_width + $channel_limit) / $macro_step) * $macro_step}]
set channel [expr {$column_pitch - $head_width}]
set edge_channel [expr {floor($channel_limit / $macro_step) * $macro_step}]
set spine [expr {round($spine_target / 0.54) * 0.54}]

# As in the head, the core stops 16 sites short of the west and east edges and
# two rows short of the north and south edges, so that no rail or strap lies
# on the die's edge.
set core_margin_x 0.864
set core_margin_y 0.54
set die_width [expr {2 * $edge_channel + 3 * $column_pitch + $head_width}]
set die_height [expr {2 * $head_height + $spine + 2 * $core_margin_y}]
set spine_bottom [expr {$core_margin_y + $head_height}]
set spine_top [expr {$spine_bottom + $spine}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, %.0f um2; heads %.3f x %.3f um; channels %.3f um (edges %.3f um), spine %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $head_width $head_height $channel $edge_channel $spine]

# HEAD PLACEMENT
# Head k sits above head k + 4 in column k. The lower row is mirrored about x,
# so both rows face the spine with their pin edges.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$edge_channel + $column * $column_pitch}]
  set upper [dict get $heads u_head$column]
  set lower [dict get $heads u_head[expr {$column + 4}]]
  place_macro -macro_name [$upper getName] -location [list $x $spine_top] -orientation R0
  place_macro -macro_name [$lower getName] -location [list $x $core_margin_y] -orientation MX
  foreach inst [list $upper $lower] {
    $inst setPlacementStatus FIRM
    if {[[$inst getBBox] xMin] != [dbu $x]} {
      error "place_macro moved [$inst getName] from x = $x to [um [[$inst getBBox] xMin]] um"
    }
  }
}

# WELL TAPS
# Rows remain in the spine and the channels only.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# POWER GRID
source $::env(FLOW_SCRIPTS)/top_pdn.tcl

# PINS
source $::env(FLOW_SCRIPTS)/top_pins.tcl

# PLACEMENT GUIDES
source $::env(FLOW_SCRIPTS)/top_guides.tcl

# SPINE TRACKS
# Horizontal tracks in the spine on M4 and M6, less those that the supply
# straps take.
source $::env(FLOW_SCRIPTS)/top_tracks.tcl
set free 0
foreach layer {M4 M6} {
  lassign [spine_tracks $layer [dbu $spine_bottom] [dbu $spine_top]] total blocked
  puts "spine tracks: $layer $total, of which $blocked under or beside supply straps"
  incr free [expr {$total - $blocked}]
}
puts "spine tracks: $free free on M4 and M6"

report_design_area
write_db $::env(OUTPUT_DB)
