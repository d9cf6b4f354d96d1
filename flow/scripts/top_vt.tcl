# VT RECOVERY
# Every SLVT cell whose worst path has more than the margin to spare becomes
# the LVT cell of the same function and size. Clock tree cells keep their Vt.
# Parasitics are estimated again after the swaps, and on every path that then
# has less than the margin, the cells swapped in this call go back to SLVT, in
# up to eight rounds. Hold only gains from a slower cell.
proc recover_vt {margin estimate} {
  set block [ord::get_db_block]
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set name [$inst getName]
    set slack [get_property [get_pins "$name/[[$output getMTerm] getName]"] slack_max]
    set lvt [get_lib_cells */${base}_ASAP7_75t_L]
    if {$slack > $margin && [llength $lvt] > 0} {
      dict set swapped $name $base
    }
  }
  dict for {name base} $swapped {
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
  }

  set restored 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics {*}$estimate
    set undo {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 4 \
                        -unique_paths_to_endpoint -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $swapped $name]} {
          dict set undo $name [dict get $swapped $name]
        }
      }
    }
    if {[dict size $undo] == 0} {
      break
    }
    dict for {name base} $undo {
      replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
      dict unset swapped $name
    }
    incr restored [dict size $undo]
  }
  estimate_parasitics {*}$estimate
  puts "vt recovery: [expr {[dict size $swapped] + $restored}] SLVT cells with more than $margin ps made LVT,\
    $restored of them restored in $round rounds"
}

# The share of SLVT cells among the standard cells, without taps, fill and
# decap, as the netlist check counts it.
proc report_vt_share {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  puts [format "vt share: SLVT %d of %d cells, %.1f%%, LVT %d, RVT %d" [dict get $counts SL] $total \
    [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts L] [dict get $counts R]]
}
