# ARGUMENTS
# The abstract stands in for the head's own until the head's flow writes one.
lassign $argv output width height
if {$output eq ""} {
  error "usage: tclsh top_placeholder_head.tcl OUTPUT_LEF ?WIDTH HEIGHT?"
}

# OUTLINE
# The specification's first estimate, 182 x 121.5 um, snapped like the head's
# own outline: the M5 pitch in x and two rows in y.
if {$width eq ""} {
  set width 182.0
  set height 121.5
}
set width [expr {round($width / 0.048) * 0.048}]
set height [expr {round($height / 0.54) * 0.54}]
set pin_margin 0.864

# PORTS
# name, width, direction, in the head's groups from west to east
set groups {
  command {
    clk 1 INPUT
    rst_n 1 INPUT
    cmd_valid 1 INPUT
    cmd_sel 1 INPUT
    cmd_kind 3 INPUT
    cmd_addr 8 INPUT
    cmd_flags 4 INPUT
    cmd_data 256 INPUT
    cmd_free 2 OUTPUT
  }
  result {
    res_valid 1 OUTPUT
    res_last 1 OUTPUT
    res_kind 1 OUTPUT
    res_data 128 OUTPUT
    res_ready 1 INPUT
  }
  scan {
    scan_en 1 INPUT
    test_mode 1 INPUT
    scan_in 8 INPUT
    scan_out 8 OUTPUT
  }
}

set pins {}
foreach {group ports} $groups {
  foreach {name bits direction} $ports {
    if {$bits == 1} {
      lappend pins $name $direction
    } else {
      for {set bit 0} {$bit < $bits} {incr bit} {
        lappend pins "$name\[$bit\]" $direction
      }
    }
  }
}
set pin_count [expr {[llength $pins] / 2}]

# SOUTH EDGE PINS
# Even spacing, alternately on M5 and M3, each centred on a track of its layer.
set tracks {M5 {0.012 0.048 0.024 0.096} M3 {0.009 0.036 0.018 0.144}}
set step [expr {($width - 2 * $pin_margin) / $pin_count}]
set shapes {}
set index 0
foreach {name direction} $pins {
  set layer [expr {$index % 2 ? "M3" : "M5"}]
  lassign [dict get $tracks $layer] offset pitch wire_width depth
  set wanted [expr {$pin_margin + ($index + 0.5) * $step}]
  set centre [expr {$offset + round(($wanted - $offset) / $pitch) * $pitch}]
  lappend shapes $name $direction $layer \
    [expr {$centre - $wire_width / 2}] 0.0 [expr {$centre + $wire_width / 2}] $depth
  incr index
}

# SUPPLY STRAPS
# As the head's grid: M5, 0.12 um wide, VDD and VSS 0.072 um apart, every 5.4 um.
set straps {VDD {} VSS {}}
for {set x 1.5} {$x + 0.312 <= $width} {set x [expr {$x + 5.4}]} {
  dict lappend straps VDD [list $x [expr {$x + 0.12}]]
  dict lappend straps VSS [list [expr {$x + 0.192}] [expr {$x + 0.312}]]
}

# LEF
proc number {value} {
  return [format %.3f $value]
}

set file [open $output w]
puts $file "# Placeholder for lae_head, written by flow/scripts/top_placeholder_head.tcl"
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "MACRO lae_head"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  FOREIGN lae_head 0 0 ;"
puts $file "  SIZE [number $width] BY [number $height] ;"
puts $file "  SYMMETRY X Y ;"
foreach {name direction layer x1 y1 x2 y2} $shapes {
  puts $file "  PIN $name"
  puts $file "    DIRECTION $direction ;"
  puts $file "    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
  puts $file "    PORT"
  puts $file "      LAYER $layer ;"
  puts $file "        RECT [number $x1] [number $y1] [number $x2] [number $y2] ;"
  puts $file "    END"
  puts $file "  END $name"
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $file "  PIN $net"
  puts $file "    DIRECTION INOUT ;"
  puts $file "    USE $use ;"
  puts $file "    PORT"
  puts $file "      LAYER M5 ;"
  foreach strap [dict get $straps $net] {
    lassign $strap x1 x2
    puts $file "        RECT [number $x1] 0.000 [number $x2] [number $height] ;"
  }
  puts $file "    END"
  puts $file "  END $net"
}
puts $file "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $file "    LAYER $layer ;"
  puts $file "      RECT 0.000 0.000 [number $width] [number $height] ;"
}
puts $file "  END"
puts $file "END lae_head"
puts $file "END LIBRARY"
close $file
puts "placeholder lae_head: [number $width] x [number $height] um, $pin_count signal pins on the south edge"
