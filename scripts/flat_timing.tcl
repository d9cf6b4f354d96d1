# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

set mode [setting FLAT_MODE func]
set head_dir [setting FLAT_HEAD_DIR build/signoff_full/lae_head]
set top_dir [setting FLAT_TOP_DIR build/signoff_full/lae_top]
set head_netlist [setting FLAT_HEAD_NETLIST $head_dir/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set report_dir [setting FLAT_REPORT_DIR build/flat_timing/$mode]
set sdc flow/constraints/lae_top.$mode.sdc

# A trial reads no parasitics and keeps the clocks ideal, so that a placed
# netlist can be timed. It never passes.
set trial [setting FLAT_TRIAL 0]

set head_instances {u_head0 u_head1 u_head2 u_head3 u_head4 u_head5 u_head6 u_head7}
set corners {SS FF}
set checks {{setup SS max} {hold SS min} {hold FF min}}

set inputs [list $head_netlist $top_netlist $sdc]
if {!$trial} {
  foreach corner $corners {
    lappend inputs $head_dir/parasitics/$corner.spef $top_dir/parasitics/$corner.spef
  }
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
file mkdir $report_dir/liberty

# LIBERTY
# Slow and fast views of every Vt. The SRAMs have a typical view only, which
# stands in at both corners and is derated below.
#
# An ICG whose SE is held at 1, as in shift, passes no rising edge in OpenSTA:
# the condition on its first falling arc from CLK then disables the default
# arc. The copy read here has that condition removed, so that the registers
# behind the clock gates stay timed.
proc clock_gate_view {file out_dir} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $file
  }
  set copy $out_dir/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

set platform_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach corner $corners {
  set corner_libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      set file $platform_libs/asap7sc7p5t_[format $group $vt $corner]
      if {[string match SEQ_* $group]} {
        set file [clock_gate_view $file $report_dir/liberty]
      }
      lappend corner_libs($corner) $file
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend corner_libs($corner) $platform_libs/$macro.lib
  }
}
foreach file [lsort -unique [concat $corner_libs(SS) $corner_libs(FF)]] {
  read_liberty $file
}

# NETLISTS
read_verilog $head_netlist
read_verilog $top_netlist
link_design lae_top
foreach instance $head_instances {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || [get_property $found ref_name] ne "lae_head"} {
    fail "$instance is not a lae_head in $top_netlist"
  }
}
puts "flat_timing: $mode, [llength [get_cells -hierarchical *]] instances from $top_netlist and $head_netlist"

# PARASITICS
# The parasitics of a corner are read under its name, so that the top's file
# and the eight copies of the head's add up. The head's layout is flat and
# its names hold slashes, and its SPEF may declare another divider for them.
# The names of a netlist read from Verilog are found only with the slash as
# divider, which is therefore kept.
if {!$trial} {
  foreach corner $corners {
    read_spef -name $corner $top_dir/parasitics/$corner.spef
    foreach instance $head_instances {
      read_spef -name $corner -path $instance $head_dir/parasitics/$corner.spef
    }
  }
}

# SCENES
foreach corner $corners {
  if {$trial} {
    define_scene $corner -liberty $corner_libs($corner)
  } else {
    define_scene $corner -liberty $corner_libs($corner) -spef $corner
  }
}

# Every loaded net must have found its parasitics, which also shows that the
# heads' names matched. A driver with no load (an SRAM's unused read bit, an
# open scan port) has no wire, and is only counted.
proc loaded_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "the annotation report names $name, which is not in the netlist"
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set pins [$net pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

if {!$trial} {
  foreach corner $corners {
    set report $report_dir/annotation_$corner.rpt
    report_parasitic_annotation -name $corner -report_unannotated > $report
    set channel [open $report]
    set annotation [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      fail "no annotation summary in $report"
    }
    set loaded {}
    foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
      if {[loaded_pin $name]} {
        lappend loaded $name
      }
    }
    puts "parasitics $corner: $unannotated drivers without and $partial in part, [llength $loaded] of them loaded"
    if {[llength $loaded] > 0} {
      fail "[llength $loaded] loaded drivers lack parasitics at $corner, such as [lindex $loaded 0]; see $report"
    }
  }
}

# PORT BUDGET REFERENCE
# The top's port budgets are the top's contract with the chip: they count
# from the register nearest the mean clock arrival at the top's own
# registers, as the top's sign-off measures them, where each head is a macro
# with no registers of its own (integration notes, section on the port
# budgets). Read flat, the SDC's at_mean_arrival would take the mean over the
# heads' registers too, a different reference that no check of the top
# uses; the copy of the SDC read here asks for the top's reference instead.
# The mean over both levels is still printed, for comparison.
proc top_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set top_pins {}
  set times {}
  dict for {pin corners} $pins {
    if {[string match u_head* [sta::get_full_name $pin]]} {
      continue
    }
    dict set top_pins $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $top_pins]} {
    fail "no register of the top is clocked by $name"
  }
  set top_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    fail "$name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  dict for {corner mean} $top_means {
    puts [format "reference of %s at %s: mean %.1f ps over %d registers of the top, %.1f ps over %d of both levels" \
      $name $corner [expr {$mean * 1e12}] [dict size $top_pins] [expr {[dict get $means $corner] * 1e12}] [dict size $pins]]
  }
  return [list -clock $name -reference_pin $pin]
}

proc top_reference_sdc {sdc out_dir} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set count [regsub -all {\[at_mean_arrival } $text {[top_reference } text]
  if {$count == 0} {
    fail "$sdc takes no port budget from at_mean_arrival"
  }
  set copy $out_dir/[file tail $sdc]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# CONSTRAINTS
# The top's own SDC. It names no SRAM, since all of them sit in the heads, so
# the heads' 10% derate on the typical-only SRAM views is applied here.
set ::clock_tree_built [expr {!$trial}]
read_sdc [top_reference_sdc $sdc $report_dir]
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The port budgets count from the register of the top nearest its mean clock
# arrival. With the tree built, each clock must have found one.
if {!$trial} {
  foreach clock {clk pt_clk ring_clk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] == 0} {
      fail "the SDC found no register at the mean arrival of $clock"
    }
    puts "budgets of $clock from [lindex [split [lindex $chosen 0] ,] 1]"
  }
}

# REPORTS
set failures {}
foreach check $checks {
  lassign $check kind corner side
  set report $report_dir/${kind}_$corner.rpt
  report_checks -path_delay $side -scenes $corner -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap input_pin} > $report
  report_checks -path_delay $side -scenes $corner -group_path_count 1000000 \
    -slack_max 0.0 -format end > $report_dir/${kind}_${corner}_violators.rpt
  set slack [worst_slack -$side -scene $corner]
  set channel [open $report_dir/${kind}_${corner}_violators.rpt]
  set violators [regexp -all -line {\(VIOLATED\)$} [read $channel]]
  close $channel
  if {abs($slack) > 1e20} {
    puts [format "%-5s %s: no constrained path" $kind $corner]
    lappend failures "$kind $corner has no path"
  } else {
    puts [format "%-5s %s: worst slack %.1f ps, %d endpoints negative" $kind $corner $slack $violators]
    if {$slack < 0} {
      lappend failures "$kind $corner [format %.1f $slack] ps"
    }
  }
}

if {$trial} {
  puts "FLAT TIMING FAIL: trial without parasitics or clock tree, not a sign-off result"
  exit 1
}
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts "FLAT TIMING PASS"
exit 0
