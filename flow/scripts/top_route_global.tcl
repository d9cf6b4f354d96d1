# Top routing, first step: global route, repair with routed wires, Vt
# recovery, the incremental route after them, and fill.
source $::env(FLOW_SCRIPTS)/top_route_setup.tcl

proc write_overflow {overflow markers} {
  global report_dir
  set file [open $report_dir/overflow.txt w]
  puts $file "global route overflow $overflow"
  puts $file "global route congestion markers $markers"
  close $file
}

# PASS-THROUGH WIRES
# The 288 wires from the west stage to the east one cross about 900 um in
# seven repeater stages of about 100 ps each at the slow corner, mostly wire,
# and missed setup by 15.7 ps on extracted wires. They take twice the width
# and spacing, which halves their resistance.
proc pass_through_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match u_passthru/west_stage* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pending [list [$iterm getNet]]
        while {[llength $pending] > 0} {
          set pending [lassign $pending net]
          lappend nets $net
          foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$sink isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
              foreach output [[$sink getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend pending [$output getNet]
                }
              }
            }
          }
        }
      }
    }
  }
  return $nets
}
create_ndr -name pass_through -width {M2:M7 *2} -spacing {M2:M7 *2}
set pass_through [pass_through_nets]
foreach net $pass_through {
  assign_ndr -ndr pass_through -net [$net getName]
}
puts "pass-through: [llength $pass_through] nets at twice the width and spacing"

# GLOBAL ROUTE
# The first route's table must end with no overflow. Its report may still
# list gcells over capacity in the two-dimensional route; they are counted
# and written beside the overflow.
pin_access
set overflow [route_globally congestion]
set first_markers [count_markers $report_dir/congestion.rpt]
write_overflow $overflow "$first_markers in the first route"
if {$overflow > 0} {
  puts "global route: $overflow overflow, congested places in $report_dir/congestion.rpt"
  exit 1
}

# REPAIR WITH ROUTED WIRES
# The margins cover what extraction takes from the global route's estimate.
# With 10 ps each, the routed top read setup -39.5 ps at the slow corner (the
# requantizer's lanes, -14.1 ps here) and hold -21.0 ps at the fast corner
# (scan paths in the reduction tree), as the clock tree's arrivals moved by up
# to 79 ps on extracted wires.
estimate_parasitics -global_routing
report_slack "before repair"
repair_design
repair_timing -setup -setup_margin 35 -repair_tns 100
unset_dont_use [get_lib_cells */HB*_ASAP7*]
repair_timing -hold -hold_margin 30

# VT RECOVERY
estimate_parasitics -global_routing
recover_vt 20 -global_routing
report_vt_share

# A whole route again after the repair and the legalization. The
# incremental route that stood here ended with GRT-0116 (congestion) on a
# top whose first route had no overflow, with the pass-through's wider
# wires in the spine; the whole route may take its congestion rounds.
detailed_placement
set repair_overflow [route_globally congestion_repair]
set markers [count_markers $report_dir/congestion_repair.rpt]
write_overflow $repair_overflow "$first_markers in the first route, $markers after repair"
if {$repair_overflow > 0} {
  puts "global route: $repair_overflow overflow after repair, places in $report_dir/congestion_repair.rpt"
  exit 1
}
global_connect

# ANTENNAS
# The ASAP7 technology LEF states no antenna rule, so there is nothing to
# repair. The check runs to show that.
check_antennas -report_file $report_dir/antennas.log

# DECAP AND FILL
place_top_fill

estimate_parasitics -global_routing
report_slack "after repair"

report_design_area
write_db $::env(OUTPUT_DB)
