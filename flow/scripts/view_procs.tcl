# VIEW CONSTRAINTS
# The functional SDC without its driving cell. write_timing_model would count
# that cell into every arc, while the top's own wires and buffers drive the
# pins, and the pins' slew limit below bounds what they may bring.
proc write_view_sdc {sdc_file view_sdc_file} {
  set source [open $sdc_file]
  set constraints [read $source]
  close $source
  set count [regsub {\nset_driving_cell [^\n]*\[all_inputs\]\n} $constraints "\n" constraints]
  if {$count != 1} {
    error "the driving cell of all inputs was not found in $sdc_file"
  }
  set copy [open $view_sdc_file w]
  puts -nonewline $copy $constraints
  close $copy
}

# PORT REGISTER LATENCY
# Mean clock arrival at the registers next to the ports, in ps: those that
# take an input port's data and those that drive an output port. Boundary
# paths see these registers, so the top balances its own registers against
# them, not against the tree's shortest and longest paths.
proc port_register_latency {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match scan_* $name]
        || $name in {clk test_mode}} {
      continue
    }
    # Through buffers and inverters, toward the registers for an input and
    # back to the register for an output
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set toward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$toward} {
          continue
        }
        if {[string match SDF* $master]} {
          lappend registers $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            set next [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$next && [$other getNet] ne "NULL"} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  set total 0.0
  set count 0
  foreach inst [lsort -unique $registers] {
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no port register found"
  }
  puts [format "view: %d port registers, mean clock latency %.1f ps" $count [expr {$total / $count}]]
  return [expr {$total / $count}]
}

# PIN LIMITS AND LATENCY
# The model has no limit on its pins, so the top would drive them with any
# slew or load. Inputs get the specification's 320 ps slew limit, and outputs
# a load limit of 46 fF, the sixth step of their delay tables. The port
# registers' latency goes into the library's comment, where the top's tree
# reads it. The cell's area is the block's outline, as for any hard macro
# (the model writes the sum of its cells' areas).
proc finish_view {library_file latency} {
  set source [open $library_file]
  set text [read $source]
  close $source
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set areas [regsub {(\n\s*)area\s*:\s*[0-9.]+[ \t]*;?} $text [format {\1area : %.3f;} $outline] text]
  set inputs [regsub -all {(\n\s*)direction : input;} $text {\1direction : input;\1max_transition : 320;} text]
  set outputs [regsub -all {(\n\s*)direction : output;} $text {\1direction : output;\1max_capacitance : 46.08;} text]
  set comments [regsub {comment\s*: "";} $text [format {comment : "port register clock latency %.1f ps";} $latency] text]
  if {$inputs == 0 || $outputs == 0 || $comments != 1 || $areas != 1} {
    error "pins, comment or area not found in $library_file: $inputs inputs, $outputs outputs, $comments comments, $areas areas"
  }
  set copy [open $library_file w]
  puts -nonewline $copy $text
  close $copy
}
