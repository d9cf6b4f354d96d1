# The session of the top's closure round: the last final round, a timing
# round (route_final, FINAL_REPAIR = timing) in the session of the other
# rounds (top_final_setup.tcl), whose slew repair first gives the slow loads
# of a net a buffer of their own.
source $::env(FLOW_SCRIPTS)/top_final_setup.tcl

# SLOW LOADS ON EXTRACTED WIRES
# After the second timing and repeaters pair, the three clock gates' test
# enables in u_requant stood at 334.9, 329.8 and 308.5 ps of slew at SS,
# two of them above the libraries' 320 ps limit: they hang on a scan-enable
# net of 53 loads (net6383, a BUFx24) whose other 50 loads lie within 30 um
# of the driver, 50 to 90 um from the gates (record *Read data across a
# core reset*). The timing round's repair_design did not mend them, since it
# sizes and buffers a net on its own estimate of the wires, where those pins
# stand within the limit; the repeaters round left them, since the three
# gates lie in no group 20 um beyond the rest.
# So before repair_design, every load whose slew on the extracted wires
# stands within 5% of the limit, on a net that has one cell driver and
# other loads, goes behind a BUFx4f with the net's other such loads, placed
# at the net's other load nearest to any of them, where the net's wire to
# them branches off. A driver's own pin, a port's net and a net with no
# other load are left to repair_design.
proc split_slow_loads {} {
  global block
  # slew_violators (route_final.tcl) sets the design's limit to the 5%
  # margin to read its report; the repair that follows keeps the libraries'
  # own 320 ps with its own margin.
  set pins [slew_violators 0.05]
  set_max_transition 320.0 [current_design]
  set groups [dict create]
  foreach name $pins {
    set sta_pin [get_pins -quiet $name]
    if {$sta_pin eq "" || [set iterm [sta::sta_to_db_pin $sta_pin]] eq "NULL" || $iterm eq ""} {
      error "closure: slew pin $name is not an instance pin"
    }
    if {[$iterm isOutputSignal]} {
      puts "closure: $name left, a driver's pin"
      continue
    }
    dict lappend groups [[$iterm getNet] getName] [list $iterm $sta_pin]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name slow} $groups {
    set net [$block findNet $name]
    set slow_iterms [lmap entry $slow {lindex $entry 0}]
    set drivers {}
    set rest {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[lsearch -exact $slow_iterms $iterm] < 0} {
        lappend rest $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0 || $rest eq {}} {
      puts "closure: $name left, [llength $drivers] cell drivers, [llength [$net getBTerms]] ports, [llength $rest] other loads"
      continue
    }
    set tap {}
    set reach {}
    foreach iterm $rest {
      set xy [pin_xy $iterm]
      foreach load $slow_iterms {
        set distance [manhattan $xy [pin_xy $load]]
        if {$reach eq {} || $distance < $reach} {
          set reach $distance
          set tap $xy
        }
      }
    }
    incr count
    set place [list [expr {[lindex $tap 0] / double($dbu)}] [expr {[lindex $tap 1] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [lmap entry $slow {lindex $entry 1}] -location $place \
      -buffer_name closure_split_$count -net_name closure_split_net_$count
    puts [format "closure: closure_split_%d at (%.2f, %.2f) um on net %s, driving %d of its %d loads, the nearest %.1f um away" \
      $count {*}$place $name [llength $slow] [expr {[llength $rest] + [llength $slow]}] [expr {$reach / double($dbu)}]]
  }
  puts "closure: $count nets split"
}

if {[info commands ::closure_repair_design] eq ""} {
  rename ::repair_design ::closure_repair_design
  proc ::repair_design {args} {
    split_slow_loads
    ::closure_repair_design {*}$args
  }
}
