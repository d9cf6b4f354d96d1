source $::env(FLOW_SCRIPTS)/corners.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
read_corner_libraries [list $corner]
read_db $::env(INPUT_DB)
set_flow_rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# PARASITICS
# Extracted once the head is routed, else estimated from the global route or
# the placement.
if {$::env(INPUT_SPEF) ne ""} {
  read_spef $::env(INPUT_SPEF)
  set parasitics "extracted ([file tail $::env(INPUT_SPEF)])"
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

source $::env(FLOW_SCRIPTS)/stage_slack.tcl

# CLOCK TREE
# Every pin from the port through the tree's buffers and the clock gates to
# the registers' and SRAMs' clock pins.
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set tree_pins {}
set sink_pins {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUFx|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend tree_pins [pin_of $iterm]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree_pins [pin_of $output]
            lappend next [$output getNet]
          }
        }
      } elseif {([string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK")
                || ([[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk")} {
        lappend sink_pins [pin_of $iterm]
      }
    }
  }
  set nets $next
}

set latencies {}
set worst_sink_slew 0.0
set worst_sink ""
foreach pin $sink_pins {
  lappend latencies [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_sink_slew} {
    set worst_sink_slew $slew
    set worst_sink [get_full_name $pin]
  }
}
set worst_tree_slew 0.0
set worst_tree ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_tree_slew} {
    set worst_tree_slew $slew
    set worst_tree [get_full_name $pin]
  }
}
set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
report_clock_skew -setup -digits 1 > $report_dir/clock_skew_$corner.txt
report_clock_skew -hold -digits 1 >> $report_dir/clock_skew_$corner.txt
report_clock_latency -digits 1 >> $report_dir/clock_skew_$corner.txt

# SUMMARY
set summary [open $report_dir/timing_$corner.txt w]
puts $summary $slack_summary
puts $summary [format "  clock  %d sinks, latency %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
  [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
  [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
puts $summary [format "  clock  slew at sinks at most %.1f ps (%s)" $worst_sink_slew $worst_sink]
puts $summary [format "  clock  slew in the tree at most %.1f ps (%s)" $worst_tree_slew $worst_tree]
close $summary

# AREA
set counts [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macro
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match SDF* $name]} {
    dict incr counts flop
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  } elseif {[string match INV* $name]} {
    dict incr counts inverter
  } else {
    dict incr counts logic
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set report [open $report_dir/area.txt w]
puts $report [format "core area %.0f um2" $core_area]
puts $report [format "macro area %.0f um2" $macro_area]
puts $report [format "cell area %.0f um2 (taps included, fill and decap left out)" $cell_area]
puts $report [format "utilization %.1f%%" [expr {100 * ($macro_area + $cell_area) / $core_area}]]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
close $report
