source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl

read_db $::env(INPUT_DB)
set_flow_rules
read_sdc $::env(SDC_FILE)

set density $::env(PLACE_DENSITY)

# DENSITY UNDER CHANNEL B
# The lane band below channel B and the SRAM stacks beside it (x = 78 to 122
# um) is where the lanes' traffic crosses the die's middle and channel B's
# pin escapes come down. After three iterations of the last detailed route,
# 5,914 of its 9,645 violations stood there, mostly M2 shorts and end-of-line
# keep-outs. The global placer holds cells there to 55% of the area. The
# detailed placer takes such a blockage as a hard one (DPL-0033 with 128
# cells outside the rows), so it is taken away once global placement ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set thinned [odb::dbBlockage_create $block [expr {78 * $dbu}] 0 [expr {122 * $dbu}] [expr {58 * $dbu}]]
$thinned setMaxDensity 55

# FIRST PLACEMENT
# Without the pins, which still stand where the floorplan put them.
global_placement -skip_io -density $density

# SCAN CHAINS
# No chain ends on the first stage of a synchronizer.
scan_stitch_chains 8 $::env(SCAN_ORDER) {*/stage1\$*}

# PINS
# The groups set in the floorplan still hold. Inside them the pins now follow
# the cells, clear of the M5 supply straps: placed freely, three M5 pins
# stood 0.024 um from a strap (one inside the 0.072 um gap of a VSS and VDD
# pair), and the top's route met each as an M5 spacing violation. Each strap
# pair's span on the south edge, with 0.1 um either side, takes no pin.
proc strap_spans {} {
  set block [ord::get_db_block]
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] <= 0} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

proc strap_exclusions {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round(0.1 * $dbu)}]
  set merged {}
  foreach span [strap_spans] {
    set x1 [expr {[lindex $span 0] - $margin}]
    set x2 [expr {[lindex $span 1] + $margin}]
    if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x2, [lindex $merged end 1])}]
    } else {
      lappend merged [list $x1 $x2]
    }
  }
  if {$merged eq {}} {
    error "no M5 supply strap reaches the south edge"
  }
  set excludes {}
  foreach span $merged {
    lappend excludes -exclude [format "bottom:%.3f-%.3f" \
      [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]]
  }
  return $excludes
}

# The closest M5 signal pin to an M5 strap, in um
proc pin_strap_distance {} {
  set block [ord::get_db_block]
  set spans [strap_spans]
  set closest 1e9
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        foreach span $spans {
          set gap [expr {max([lindex $span 0] - [$box xMax], [$box xMin] - [lindex $span 1])}]
          set closest [expr {min($closest, $gap)}]
        }
      }
    }
  }
  return [expr {$closest / double([$block getDbUnitsPerMicron])}]
}

place_pins -hor_layers M4 -ver_layers {M3 M5} {*}[strap_exclusions]
set gap [pin_strap_distance]
puts "pins: closest M5 signal pin to an M5 strap $gap um"
if {$gap < 0.1} {
  error "an M5 pin stands $gap um from an M5 supply strap"
}

# TIMING-DRIVEN PLACEMENT
# The placer's repairs stay virtual (-keep_resize_below_overflow 0): the
# placement step repairs for real afterwards. With the default, the placer
# kept 1,974 buffers at an overflow of 0.19, and in its last 70 iterations
# the wirelength then rose from 300,000 to 396,000 um; the global route of
# that placement needed 28% more wire than the one before (700,000 um
# against 547,000) and overflowed by 3,177 in the west of the macro band.
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0
odb::dbBlockage_destroy $thinned

# New buffers join the supplies.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(OUTPUT_DB)
