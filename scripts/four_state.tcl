set out_dir ""
set case_folder tests/cases/smoke
set sources {}

set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments argument]
  switch -- $argument {
    -out    { set arguments [lassign $arguments out_dir] }
    -case   { set arguments [lassign $arguments case_folder] }
    default { lappend sources $argument }
  }
}

proc fail {message} {
  puts "FOUR-STATE FAIL: $message"
  exit 1
}

if {$out_dir eq "" || [llength $sources] == 0} {
  fail "-out and the RTL files are needed"
}
set root [file normalize [file dirname [info script]]/..]
set bench $root/tests/four_state_tb.sv
foreach file [concat $sources [list $bench $case_folder/ingress.hex $case_folder/egress.hex $case_folder/regs.hex]] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
file mkdir $out_dir

# BUILD
# Icarus warns that an always_comb reading a constant part of a vector is
# sensitive to all of it. That only wakes the process more often.
set start [clock milliseconds]
if {[catch {exec iverilog -g2012 -o $out_dir/four_state.vvp -s four_state_tb {*}$sources $bench \
    > $out_dir/build.log 2>@1} message]} {
  fail "iverilog stopped; see $out_dir/build.log"
}

# RUN
set built [clock milliseconds]
catch {exec vvp -n $out_dir/four_state.vvp +case=$case_folder > $out_dir/run.log 2>@1}
set finished [clock milliseconds]

set channel [open $out_dir/run.log]
set log [string trimright [read $channel]]
close $channel
puts $log
puts [format "four_state: build %.1f s, run %.1f s" [expr {($built - $start) / 1000.0}] [expr {($finished - $built) / 1000.0}]]
# The verdict is the bench's last line of its own, before the simulator's.
set verdicts [lsearch -all -inline -glob [split $log "\n"] "FOUR-STATE *"]
if {[lindex $verdicts end] ne "FOUR-STATE PASS"} {
  exit 1
}
exit 0
