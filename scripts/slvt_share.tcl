#!/usr/bin/env tclsh

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: tclsh slvt_share.tcl NETLIST \[LIMIT_PERCENT\]"
  exit 2
}
set netlist [lindex $argv 0]
set limit [expr {[llength $argv] == 2 ? double([lindex $argv 1]) : 28.0}]

set counts [dict create L 0 R 0 SL 0 SRAM 0]
set file [open $netlist r]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(\S+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(} $line -> cell vt]} {
    continue
  }
  # Physical cells only, not counted
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  dict incr counts $vt
}
close $file

set total 0
dict for {vt count} $counts {
  incr total $count
}
if {$total == 0} {
  puts "FAIL no standard cells found in $netlist"
  exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT %d of %d cells, %.1f%% (limit %.1f%%), LVT %d, RVT %d, SRAM %d, in %s" \
  $verdict [dict get $counts SL] $total $share $limit \
  [dict get $counts L] [dict get $counts R] [dict get $counts SRAM] $netlist]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
