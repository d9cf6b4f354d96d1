# SETTINGS
# Clock ports that shift together, and inputs held at 1. Every other input is
# held at 0.
set level_ports {
  lae_head {clocks {clk} high {scan_en test_mode rst_n}}
  lae_top  {clocks {clk pt_clk ring_clk} high {scan_en test_mode rst_n ring_rst_n}}
}

set level ""
set netlists {}
set chain_file ""
set blocks {}
set out_dir ""
set threads 4

set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    -level   { set arguments [lassign $arguments level] }
    -netlist { set arguments [lassign $arguments file]; lappend netlists $file }
    -chains  { set arguments [lassign $arguments chain_file] }
    -block   { set arguments [lassign $arguments file copies]; lappend blocks $file $copies }
    -out     { set arguments [lassign $arguments out_dir] }
    -threads { set arguments [lassign $arguments threads] }
    default  { puts "SCAN SHIFT FAIL: unknown option $option"; exit 1 }
  }
}

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

if {![dict exists $level_ports $level]} {
  fail "level '$level' is none of [dict keys $level_ports]"
}
if {$out_dir eq "" || $chain_file eq "" || [llength $netlists] == 0} {
  fail "-out, -chains and at least one -netlist are needed"
}
foreach file [concat $netlists [list $chain_file] [dict keys $blocks]] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
file mkdir $out_dir
set root [file normalize [file dirname [info script]]/..]

# CHAIN LENGTHS
# The order file lists "chain position instance" for each scan flop, with
# positions counted from scan_in. Every line is read, and any other form stops.
proc read_chains {file} {
  set positions {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position instance]} {
      close $channel
      fail "$file line $number is not 'chain position instance': $line"
    }
    dict lappend positions $chain $position
  }
  close $channel
  set lengths {}
  dict for {chain list} $positions {
    set sorted [lsort -integer $list]
    if {[lindex $sorted 0] != 0 || [lindex $sorted end] != [llength $sorted] - 1 || [llength [lsort -unique $sorted]] != [llength $sorted]} {
      fail "$file: the positions of chain $chain are not 0 to [expr {[llength $sorted] - 1}] once each"
    }
    dict set lengths $chain [llength $sorted]
  }
  return $lengths
}

set lengths [read_chains $chain_file]

# A hardened block's chain k runs through each of its copies in turn, as part
# of the level's chain k.
foreach {file copies} $blocks {
  dict for {chain length} [read_chains $file] {
    set own [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
    dict set lengths $chain [expr {$own + $copies * $length}]
  }
}

# PORTS OF THE LEVEL
set netlist_text ""
foreach file $netlists {
  set channel [open $file]
  append netlist_text [read $channel] "\n"
  close $channel
}
set module_start [string first "module $level (" $netlist_text]
if {$module_start < 0} {
  fail "no module $level in [join $netlists {, }]"
}
set module_end [string first "endmodule" $netlist_text $module_start]
set module_text [string range $netlist_text $module_start $module_end]

set ports {}
foreach {match direction range high low name} [regexp -all -inline -line \
    {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $module_text] {
  set width [expr {$range eq "" ? 0 : abs($high - $low) + 1}]
  dict set ports $name [list $direction $width]
}
if {![dict exists $ports scan_in] || ![dict exists $ports scan_out]} {
  fail "$level has no scan_in or scan_out port"
}
set chain_count [lindex [dict get $ports scan_in] 1]
if {$chain_count == 0 || [lindex [dict get $ports scan_out] 1] != $chain_count} {
  fail "scan_in and scan_out of $level are not buses of one width"
}
set expected_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend expected_chains $chain
}
if {[lsort -integer [dict keys $lengths]] ne $expected_chains} {
  fail "the order files give chains [lsort -integer [dict keys $lengths]], and $level has $chain_count"
}

set clocks [dict get $level_ports $level clocks]
set held_high [dict get $level_ports $level high]
foreach name [concat $clocks $held_high] {
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 0] ne "input"} {
    fail "$level has no input $name"
  }
}

# HARNESS
# The level's ports as the bench sees them: all clocks on one shift clock, the
# chains on two buses, and every other input constant.
set connections {}
dict for {name info} $ports {
  set direction [lindex $info 0]
  if {$name in $clocks} {
    lappend connections "    .$name (clock)"
  } elseif {$name in {scan_in scan_out}} {
    lappend connections "    .$name ($name)"
  } elseif {$direction eq "output"} {
    lappend connections "    .$name ()"
  } elseif {$name in $held_high} {
    lappend connections "    .$name (1'b1)"
  } else {
    lappend connections "    .$name ('0)"
  }
}
set harness [open $out_dir/scan_shift_dut.sv w]
puts $harness "// Generated by scripts/scan_shift.tcl from the netlist of $level."
puts $harness "module scan_shift_dut ("
puts $harness "  input  logic clock,"
puts $harness "  input  logic \[[expr {$chain_count - 1}]:0\] scan_in,"
puts $harness "  output logic \[[expr {$chain_count - 1}]:0\] scan_out"
puts $harness ");"
puts $harness ""
puts $harness "  $level u_level ("
puts $harness [join $connections ",\n"]
puts $harness "  );"
puts $harness ""
puts $harness "endmodule"
close $harness

set lengths_channel [open $out_dir/lengths.hex w]
foreach chain $expected_chains {
  puts $lengths_channel [format %x [dict get $lengths $chain]]
}
close $lengths_channel

# CELL MODELS
# Functional models of every cell come from the typical Liberty files, which
# give each flop's next state. Yosys leaves out the clock gates, which have no
# function there, so the project's own models stand in for them, and for the
# SRAMs. Cells with no pins at all (taps, fill, decap) get empty modules.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set commands {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    lappend commands "read_liberty -ignore_miss_func $platform/asap7sc7p5t_[format $group $vt]"
  }
}
lappend commands "write_verilog -noattr $out_dir/cells.v"
if {[catch {exec yosys -q -l $out_dir/cells.log -p [join $commands "; "]} message]} {
  fail "yosys could not write the cell models: $message"
}

set model_files [concat [list $out_dir/cells.v] [lsort [glob $root/tb/models/*.v]]]
set modeled {}
foreach file [concat $model_files $netlists] {
  set channel [open $file]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} [read $channel]] {
    dict set modeled $name 1
  }
  close $channel
}

set used {}
set pinless {}
foreach {match master instance pins} [regexp -all -inline -line \
    {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\)\s*;)?} $netlist_text] {
  if {$master in {module input output inout wire assign endmodule}} {
    continue
  }
  dict set used $master 1
  if {$pins eq ""} {
    dict set pinless $master 0
  } elseif {![dict exists $pinless $master]} {
    dict set pinless $master 1
  }
}
set stubs {}
foreach master [dict keys $used] {
  if {[dict exists $modeled $master]} {
    continue
  }
  if {[dict exists $pinless $master] && [dict get $pinless $master]} {
    lappend stubs $master
  } else {
    fail "no simulation model for $master"
  }
}
set stub_file [open $out_dir/pinless_cells.v w]
puts $stub_file "// Generated by scripts/scan_shift.tcl: cells with no pins in the netlist."
foreach master [lsort $stubs] {
  puts $stub_file "module $master ();\nendmodule"
}
close $stub_file
puts "scan_shift: $level, [llength $expected_chains] chains, netlists [join $netlists {, }]"
puts "scan_shift: [dict size $used] cell types, [llength $stubs] without pins ([join [lsort $stubs] { }])"

# BUILD AND RUN
# The build is kept while its sources and options are unchanged in content,
# since the chain lengths are read at run time.
set sources [concat $model_files [list $out_dir/pinless_cells.v] $netlists \
  [list $out_dir/scan_shift_dut.sv $root/tests/scan_shift_tb.sv]]
set verilator_options [list --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -GCHAINS=$chain_count --Mdir $out_dir/obj -o scan_shift_tb]
set inputs_hash "[exec sha256sum {*}$sources]\n$verilator_options"
set stamp $out_dir/obj/inputs.txt
set previous ""
if {[file isfile $stamp] && [file isfile $out_dir/obj/scan_shift_tb]} {
  set channel [open $stamp]
  set previous [read $channel]
  close $channel
}
set start [clock seconds]
if {$previous ne $inputs_hash} {
  file delete $stamp
  if {[catch {exec verilator {*}$verilator_options -j $threads {*}$sources > $out_dir/build.log 2>@1}]} {
    fail "verilator stopped; see $out_dir/build.log"
  }
  set channel [open $stamp w]
  puts -nonewline $channel $inputs_hash
  close $channel
} else {
  puts "scan_shift: sources unchanged, build kept"
}
set built [clock seconds]
catch {exec $out_dir/obj/scan_shift_tb +lengths=$out_dir/lengths.hex > $out_dir/run.log 2>@1}
set finished [clock seconds]

set channel [open $out_dir/run.log]
set log [string trimright [read $channel]]
close $channel
puts $log
puts "scan_shift: build [expr {$built - $start}] s, shift [expr {$finished - $built}] s"
# The verdict is the bench's last line of its own, before the simulator's.
set verdicts [lsearch -all -inline -glob [split $log "\n"] "SCAN SHIFT *"]
if {[lindex $verdicts end] ne "SCAN SHIFT PASS"} {
  exit 1
}
exit 0
