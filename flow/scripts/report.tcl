source $::env(FLOW_SCRIPTS)/libraries.tcl

read_db $::env(INPUT_DB)
set_flow_rules
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# SETUP AT THE SLOW CORNER
# Wires are estimated from placement. Derates (5% on cells and nets, 10% on
# the SRAMs) and uncertainty come from the SDC, and clocks are ideal until the
# tree is built.
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/setup_summary.txt
report_tns -digits 1 >> $report_dir/setup_summary.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt

# WORST ENDPOINTS
# Logic levels count every cell between the launching register or port and
# the endpoint, buffers included.
set table [open $report_dir/setup_endpoints.txt w]
puts $table [format "%8s %8s %6s  %-60s %s" slack_ps arrival levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set start [[$path start_path] pin]
  set levels 0
  foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end-1] {
    if {[get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  puts $table [format "%8.1f %8.1f %6d  %-60s %s" \
    [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] \
    $levels [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $table

# AREA, UTILIZATION AND PICTURE
# The picture is drawn from rectangles: macros, cells by kind, blockages, M5
# straps and signal pins.
proc picture_line {kind box} {
  global dbu
  format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set shapes [open $report_dir/picture.txt w]
puts $shapes [picture_line die [$block getDieArea]]

set counts [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macro
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match SDF* $name]} {
      set kind flop
    } elseif {[string match ICG* $name]} {
      set kind clock_gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } elseif {[string match INV* $name]} {
      set kind inverter
    } else {
      set kind logic
    }
  }
  dict incr counts $kind
  if {[$inst isPlaced]} {
    puts $shapes [picture_line $kind [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  puts $shapes [picture_line blockage [$blockage getBBox]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        puts $shapes [picture_line strap $wire]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $shapes [picture_line pin $box]
    }
  }
}
close $shapes

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set die [$block getDieArea]
set report [open $report_dir/area.txt w]
puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core area %.0f um2" $core_area]
puts $report [format "macro area %.0f um2" $macro_area]
puts $report [format "cell area %.0f um2 (taps included)" $cell_area]
puts $report [format "utilization %.1f%%" [expr {100 * ($macro_area + $cell_area) / $core_area}]]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
close $report
