source $::env(FLOW_SCRIPTS)/route_setup.tcl
source $::env(FLOW_SCRIPTS)/route_detail_procs.tcl
source $::env(FLOW_SCRIPTS)/route_drc_procs.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $::env(PARASITICS)
}
puts "before the change:"
report_worst_slack -max
report_worst_slack -min
set before [cell_places]
global_route -start_incremental

# CHANGE
# The patched RTL gates each lane's decay_term into update_sum with
# decay_clear, which is the sequencer's stage_start[2] taken through
# decay_clear_stage[0] and [1] on the head's clock. The registers keep the
# names that synthesis gives them, so that the proofs pair them.
set term_register {^gen_lane\[(\d+)\]\.u_lane/decay_term\[\d+\]}
set adder_register {gen_lane\[%d\]\.u_lane/write_word\[}
set flag_source {u_sequencer/stage_start[2]$_DFF_P_}
set flag_registers {{decay_clear_stage[0]$_DFF_P_} {decay_clear_stage[1]$_DFF_P_}}

set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set lane_master [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
set lane_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# Database names escape brackets; the RTL's do not.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# CONE OF EACH LOAD
# What a pin reaches through combinational cells: "adder" for the lane's
# write register, "other" for any other register, macro or port. The scan
# input of the next flop in the chain counts as neither.
proc endpoint {iterm lane} {
  global adder_register
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return {}
  }
  if {[regexp [format "^$adder_register" $lane] [plain_name $inst]]} {
    return adder
  }
  return other
}

proc net_reach {net lane} {
  global reach_memo
  set key "$lane [$net getName]"
  if {[info exists reach_memo($key)]} {
    return $reach_memo($key)
  }
  set classes {}
  if {[llength [$net getBTerms]] > 0} {
    lappend classes other
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend classes {*}[pin_reach $iterm $lane]
    }
  }
  set reach_memo($key) [lsort -unique $classes]
  return $reach_memo($key)
}

proc pin_reach {iterm lane} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return [endpoint $iterm $lane]
  }
  set classes {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend classes {*}[net_reach [$output getNet] $lane]
    }
  }
  return [lsort -unique $classes]
}

# Nets whose loads lead to the adder alone, found from the register's QN
# through the buffers and inverters that also feed the convolution sum.
# Polarity 0 is the QN's (the term inverted), 1 the term itself.
proc adder_nets {net polarity lane} {
  set found {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set reach [pin_reach $iterm $lane]
    if {$reach eq "adder"} {
      lappend loads $iterm
    } elseif {"adder" in $reach} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        set next [expr {!$polarity}]
      } elseif {[string match BUF* $master]} {
        set next $polarity
      } else {
        error "[plain_name $inst] ($master) feeds both the adder and other logic"
      }
      lappend found {*}[adder_nets [[$inst findITerm Y] getNet] $next $lane]
    }
  }
  if {$loads ne {}} {
    lappend found [list $net $polarity $loads]
  }
  return $found
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [plain_name $inst] $inst
  }
}

set gate_plan {}
dict for {name inst} $registers {
  if {[regexp $term_register $name -> lane]} {
    foreach found [adder_nets [[$inst findITerm QN] getNet] 0 $lane] {
      lappend gate_plan [list $lane {*}$found]
    }
  }
}
if {$gate_plan eq {}} {
  error "no decay_term register found"
}

# NEW CELLS
set added {}
proc new_inst {master name} {
  global block added
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend added $inst
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set flag [dict create]
set flag_low_lane [dict create]
set flag_low [new_net eco_decay_clear_n]
set index 0
set targets [dict create]
foreach entry $gate_plan {
  lassign $entry lane net polarity loads
  set points [list [center [[$net getFirstOutput] getInst]]]
  foreach iterm $loads {
    lappend points [center [$iterm getInst]]
  }
  if {![dict exists $flag $lane]} {
    dict set flag $lane [new_net eco_decay_clear_$lane]
  }
  # The QN side is forced high (OR with the flag), the term itself low
  # (AND with the flag inverted).
  if {$polarity == 0} {
    set gate [new_inst $or_master eco_decay_gate_$index]
    connect $gate B [dict get $flag $lane]
  } else {
    if {![dict exists $flag_low_lane $lane]} {
      dict set flag_low_lane $lane [new_net eco_decay_clear_low_$lane]
    }
    set gate [new_inst $and_master eco_decay_gate_$index]
    connect $gate B [dict get $flag_low_lane $lane]
  }
  set gated [new_net eco_decay_term_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  connect $gate A $net
  connect $gate Y $gated
  dict set targets $gate [centroid $points]
  dict lappend lane_points $lane [centroid $points]
  incr index
}

# Each lane's flag from an inverter at the middle of its gates, and its
# inverted flag from a buffer there (no cell takes a net's name: the SPEF's
# name map then holds both, and sign-off found the net without parasitics), all of them from one buffer at the
# middle of the lanes. With the ANDs on the trunk's own net, its far end
# read 0.396 ns of slew at SS.
set lane_drivers {}
dict for {lane net} $flag {
  set driver [new_inst $lane_master eco_decay_clear_lane_$lane]
  connect $driver A $flag_low
  connect $driver Y $net
  dict set targets $driver [centroid [dict get $lane_points $lane]]
  lappend lane_drivers [dict get $targets $driver]
}
dict for {lane net} $flag_low_lane {
  set driver [new_inst $lane_buffer_master eco_decay_clear_buffer_$lane]
  connect $driver A $flag_low
  connect $driver Y $net
  dict set targets $driver [centroid [dict get $lane_points $lane]]
  lappend lane_drivers [dict get $targets $driver]
}
set middle [centroid $lane_drivers]
set trunk [new_inst $trunk_master eco_decay_clear_trunk]
connect $trunk Y $flag_low
dict set targets $trunk $middle

# FLAG REGISTERS
# On the leaf of the head's ungated tree with a sink nearest the middle of
# the lanes; the tree is walked from the clock port as the stage reports do.
set leaves {}
set nets [list [list [[$block findBTerm clk] getNet] 0]]
while {$nets ne {}} {
  set next {}
  foreach item $nets {
    lassign $item net gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUFx|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        set below [expr {$gated || [string match ICG* $master]}]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $below]
          }
        }
      } elseif {!$gated && [string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
  set nets $next
}
set best {}
foreach leaf $leaves {
  lassign $leaf net sink
  set gap [distance [center $sink] $middle]
  if {$best eq {} || $gap < [lindex $best 0]} {
    set best [list $gap $net $sink]
  }
}
lassign $best gap clock_leaf clock_sink
puts "eco: flag registers on [$clock_leaf getName], beside [plain_name $clock_sink]"

if {![dict exists $registers $flag_source]} {
  error "no register $flag_source"
}
set source_register [dict get $registers $flag_source]
# The flag is taken from the source register's QN by an inverter of its
# own beside it. Taken from the inverter already there, the long branch to
# the flag registers left 0.468 ns of slew on the base's stage_start[3] input.
set source_net [new_net eco_decay_clear_source]
set inverter [new_inst $lane_master eco_decay_clear_source_inverter]
connect $inverter A [[$source_register findITerm QN] getNet]
connect $inverter Y $source_net
dict set targets $inverter [center $source_register]

set stage3 [new_inst $flop_master [escaped [lindex $flag_registers 0]]]
set stage4 [new_inst $flop_master [escaped [lindex $flag_registers 1]]]
set stage3_low [new_net eco_decay_clear_stage3_n]
set stage3_high [new_net eco_decay_clear_stage3]
set between [new_inst $inverter_master eco_decay_clear_stage3_inverter]
connect $stage3 D $source_net
connect $stage3 QN $stage3_low
connect $between A $stage3_low
connect $between Y $stage3_high
connect $stage4 D $stage3_high
set stage4_low [new_net eco_decay_clear_stage4_n]
connect $stage4 QN $stage4_low
connect $trunk A $stage4_low
foreach inst [list $stage3 $stage4] {
  connect $inst CLK $clock_leaf
  dict set targets $inst [center $clock_sink]
}
dict set targets $between [center $clock_sink]

# SCAN
# The two registers go into the chain at the link whose ends lie nearest
# them: the link's scan enable, then A.QN -> stage 3 -> stage 4 -> B.SI.
set best {}
dict for {name inst} $registers {
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL"} {
    continue
  }
  set driver [$si getFirstOutput]
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gap [expr {[distance [center $inst] [center $clock_sink]] + [distance [center [$driver getInst]] [center $clock_sink]]}]
  if {$best eq {} || $gap < [lindex $best 0]} {
    set best [list $gap [$driver getInst] $inst]
  }
}
lassign $best gap link_from link_to
puts "eco: scan link [plain_name $link_from] -> [plain_name $link_to] opened"
set scan_enable [[$link_to findITerm SE] getNet]
connect $stage3 SE $scan_enable
connect $stage4 SE $scan_enable
connect $stage3 SI [[$link_from findITerm QN] getNet]
connect $stage4 SI $stage3_low
connect $link_to SI $stage4_low

global_connect

# PLACEMENT
# Each new cell starts at the middle of what it drives and reads, and only
# new cells move while the rest is locked.
set fill_bins [dict create]
set bin [expr {5 * $dbu}]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    dict lappend fill_bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
  }
}
set fill_removed 0
proc clear_fill {share} {
  global targets fill_bins bin fill_removed
  dict for {inst target} $targets {
    lassign $target x y
    set near {}
    for {set bx [expr {$x / $bin - 1}]} {$bx <= $x / $bin + 1} {incr bx} {
      for {set by [expr {$y / $bin - 1}]} {$by <= $y / $bin + 1} {incr by} {
        if {[dict exists $fill_bins "$bx $by"]} {
          foreach fill [dict get $fill_bins "$bx $by"] {
            lappend near [list [distance [center $fill] $target] $fill "$bx $by"]
          }
        }
      }
    }
    set room 0
    set need [expr {$share * [[$inst getMaster] getWidth]}]
    foreach item [lsort -integer -index 0 $near] {
      if {$room >= $need} {
        break
      }
      lassign $item gap fill key
      incr room [[$fill getMaster] getWidth]
      dict set fill_bins $key [lsearch -all -inline -not -exact [dict get $fill_bins $key] $fill]
      odb::dbInst_destroy $fill
      incr fill_removed
    }
  }
}

dict for {inst target} $targets {
  lassign $target x y
  $inst setOrient R0
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# HOLD ON THE CHANGE'S OWN PATHS
# On the trial, the scan link into the first flag register missed hold by
# 24.8 ps at FF once routed: the flag registers sit on a leaf beside the
# registers whose outputs they read. Each data and scan input of the two
# flag registers, and the scan input of the register after them in the
# chain, is timed at the fast corner on the base's extracted wires, the new
# nets without parasitics yet (pin load alone, which reads hold short, not
# long). Where one has less than 15 ps of hold slack, a delay cell goes in
# ahead of it, beside it, up to four a pin. The base's own endpoints keep the
# margin of its final repair, and no base cell changes.
unset_dont_use [get_lib_cells */HB*_ASAP7*]
set hold_cells 0
foreach item [list [list $stage3 D] [list $stage3 SI] [list $stage4 D] [list $stage4 SI] [list $link_to SI]] {
  lassign $item inst pin
  set iterm [$inst findITerm $pin]
  for {set count 0} {$count < 4} {incr count} {
    set slack [get_property [pin_of $iterm] slack_min]
    if {$slack >= 15.0} {
      break
    }
    incr hold_cells
    lassign [location $iterm] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [pin_of $iterm] -location [list $x $y] \
      -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
    # The tool may append a number to the names given, so the cell is found
    # as the new driver of the pin.
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match eco_hold_${hold_cells}* [$buffer getName]]} {
      error "no delay cell eco_hold_$hold_cells before [plain_name $inst]/$pin"
    }
    lappend added $buffer
    dict set targets $buffer [center $buffer]
    puts [format "eco: hold %.1f ps at %s, delay cell eco_hold_%d" $slack [plain_name $inst]/$pin $hold_cells]
  }
  puts [format "eco: hold at %s %.1f ps" [plain_name $inst]/$pin [get_property [pin_of $iterm] slack_min]]
}

set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
# The fill nearest each new cell is taken out until its width is free twice
# over. Where new cells crowd, the freed gaps can still be too short, and
# more is taken out.
set placed 0
foreach share {2 4 8} {
  clear_fill $share
  if {![catch {detailed_placement -max_displacement {10 5}} result]} {
    set placed 1
    break
  }
  puts "eco: legalization failed with fill cleared for $share times the new cells' width, more cleared"
}
if {!$placed} {
  error "the new cells found no legal places: $result"
}
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

set moved 0
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [cell_place $inst] ne $place} {
    incr moved
    puts "eco: [string map {\\ {}} $name] moved or resized"
  }
}
if {$moved > 0} {
  error "$moved cells of the base moved or changed"
}

# ROUTING
# Only the wires of the nets on new cells are taken up. Taking up every net
# that crosses a new cell on M1 or M2 as well (464 more on the previous head)
# sent the router past 29,000 violations. A pin that the wires left in place
# do block stops the route with DRT-1231, and route_repair_round takes up
# the nets crossing that pin's cell alone.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
set taken 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
place_fill
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# With no iterations the database is written as placed, its changed nets
# left to the global route's guides, for the logic checks alone.
if {$::env(ECO_ROUTE_ITERATIONS) > 0} {
  set violations [route_repair_round $::env(ECO_ROUTE_ITERATIONS)]
} else {
  puts "eco: no detailed route (ECO_ROUTE_ITERATIONS = 0)"
  file copy -force $::env(INPUT_DRC) $report_dir/drc.rpt
  set violations [llength [read_violations $report_dir/drc.rpt]]
}

# Violations away from the base's own places are the change's.
set base_boxes {}
foreach violation [read_violations $::env(INPUT_DRC)] {
  lappend base_boxes [dict get $violation box]
}
set elsewhere 0
foreach violation [read_violations $report_dir/drc.rpt] {
  lassign [dict get $violation box] x1 y1 x2 y2
  set near 0
  foreach box $base_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x2 > $bx1 - 1 && $x1 < $bx2 + 1 && $y2 > $by1 - 1 && $y1 < $by2 + 1} {
      set near 1
      break
    }
  }
  if {!$near} {
    incr elsewhere
    puts "eco: violation away from the base's at $x1 $y1 on [dict get $violation layer]"
  }
}

set summary [open $report_dir/eco_summary.txt w]
puts $summary "cells added [llength $added]"
foreach kind {eco_decay_gate eco_decay_clear_lane eco_decay_clear_buffer eco_decay_clear_trunk eco_decay_clear_source eco_decay_clear_stage3} {
  set count 0
  foreach inst $added {
    if {[string match ${kind}* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts $summary "  $kind $count"
}
puts $summary "  flag registers 2 on [$clock_leaf getName]"
puts $summary "  delay cells for hold $hold_cells"
puts $summary "cells of the base moved or resized $moved"
puts $summary "fill cells taken out $fill_removed"
puts $summary "nets taken up $taken on new cells"
puts $summary "scan link opened [plain_name $link_from] -> [plain_name $link_to]"
puts $summary "base violations [llength $base_boxes], after the change $violations, away from the base's $elsewhere"
close $summary
puts [exec cat $report_dir/eco_summary.txt]

set file [open $report_dir/eco_cells.txt w]
foreach inst $added {
  puts $file "[plain_name $inst] [[$inst getMaster] getName]"
}
close $file

# SCAN ORDER
# Traced from each scan_in port, stage by stage, through the buffers between.
# The routed head has a hold buffer on each side of the port's input buffer,
# three cells deep, so up to four are followed. Every scan flop must be found
# in some chain.
proc scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_input [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set order [open $::env(SCAN_ORDER_OUT) w]
puts $order "# chain position instance (each stage inverts: SI is the QN of the stage before)"
set chains {}
set traced 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains [list $chain [$bterm getNet]]
  }
}
foreach item [lsort -integer -index 0 $chains] {
  lassign $item chain net
  set position 0
  set seen [dict create]
  while {[set iterm [scan_input $net 4]] ne ""} {
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "scan chain $chain returns to [plain_name $inst]"
    }
    dict set seen [$inst getName] 1
    puts $order "$chain $position [plain_name $inst]"
    incr position
    set net [[$inst findITerm QN] getNet]
  }
  puts "eco: scan chain $chain of $position flops"
  incr traced $position
}
close $order
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  error "scan chains hold $traced of $scan_flops scan flops"
}

# FINAL DATABASE
global_connect
check_placement
finish_detail $violations
write_db $::env(OUTPUT_DB)
