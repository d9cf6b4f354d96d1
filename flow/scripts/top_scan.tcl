source $::env(FLOW_SCRIPTS)/scan.tcl

# SCAN FLOPS
# The head's swap, which makes each flop anew, so each keeps the fence
# group of the flop that it replaces. The scan enables are left open until
# the chains are stitched: with 7,800 loads on one net, the placer's initial
# step took half a minute an iteration.
proc top_scan_replace_flops {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      dict set groups [$inst getName] [$inst getGroup]
    }
  }
  scan_replace_flops
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getGroup] eq "NULL" && [dict exists $groups $name]} {
      [dict get $groups $name] addInst $inst
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      [$inst findITerm SE] disconnect
    }
  }
}

# CLOCK DOMAINS
# The clock port behind a flop, traced back through buffers, inverters and
# clock gates.
proc top_scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

proc top_scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves the last flop that may end a chain to its end.
proc top_scan_fix_end {order no_end_patterns} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[scan_may_end_chain [lindex $order $index] $no_end_patterns]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain has no flop that may end it"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Splits flops into bands of equal count by y, each ordered from east to west.
proc top_scan_bands {flops band_count} {
  set located {}
  foreach inst $flops {
    lappend located [concat [list $inst] [top_scan_centre $inst]]
  }
  set located [lsort -integer -index 2 $located]
  set bands {}
  set first 0
  for {set band 0} {$band < $band_count} {incr band} {
    set last [expr {($band + 1) * [llength $located] / $band_count - 1}]
    set strip [lrange $located $first $last]
    set strip [lsort -integer -decreasing -index 1 $strip]
    lappend bands [lmap flop $strip {lindex $flop 0}]
    set first [expr {$last + 1}]
  }
  return $bands
}

# Splits flops in a narrow upright strip into its west and east halves, and
# orders them out along the west half and back along the east one. Out is
# northward, or southward when the ports lie north of the strip.
proc top_scan_loop {flops southward} {
  set located {}
  foreach inst $flops {
    lappend located [concat [list $inst] [top_scan_centre $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set out [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 2 [lrange $located $half end]]
  if {$southward} {
    set out [lreverse $out]
    set back [lreverse $back]
  }
  return [lmap flop [concat $out $back] {lindex $flop 0}]
}

# CHAINS
# Chains 0 to 7 come out of chain k of u_head7, on the east side of the lower
# row, and run west through the top's core flops in bands of the spine to
# scan_out[k]. Chain 8 holds the west pass-through stage and chain 9 the east
# one, which runs out from the west edge and back, with a west stage flop at
# either end. Chain 10 holds the ring domain in the west channel.
proc top_scan_stitch {order_file no_end_patterns} {
  set block [ord::get_db_block]

  set scan_en [[$block findBTerm scan_en] getNet]
  set domains {clk {} pt_clk {} ring_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [top_scan_domain $inst]
    if {![dict exists $domains $domain]} {
      error "[$inst getName] is clocked from $domain"
    }
    dict lappend domains $domain $inst
    [$inst findITerm SE] connect $scan_en
  }

  set chains [top_scan_bands [dict get $domains clk] 8]

  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set west_stage {}
  set east_stage {}
  foreach inst [dict get $domains pt_clk] {
    if {[lindex [top_scan_centre $inst] 0] < $die_middle} {
      lappend west_stage $inst
    } else {
      lappend east_stage $inst
    }
  }
  # Chain 9 starts and ends on a west stage flop, so that its ports see a
  # short wire, and its trips across the die run from flop to flop in a whole
  # period, as the functional path from stage to stage does.
  set west_order [top_scan_loop $west_stage 0]
  lappend chains [lrange $west_order 1 end-1]
  lappend chains [concat [lrange $west_order 0 0] [top_scan_loop $east_stage 0] [lrange $west_order end end]]

  lappend chains [top_scan_loop [dict get $domains ring_clk] 1]

  set file [open $order_file w]
  puts $file "# chain position instance, the top's own flops from the first after the heads"
  puts $file "# (each stage inverts: SI is the QN of the stage before)"
  set chain 0
  foreach order $chains {
    set order [top_scan_fix_end $order $no_end_patterns]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
      error "port scan_out\[$chain\] is missing"
    }

    # Chains 0 to 7 start at the last head's output, which the RTL connects
    # straight to scan_out. Chains 8 to 10 start at their own scan_in.
    if {$chain < 8} {
      set previous [$scan_out getNet]
      set head_pin [[$block findInst u_head7] findITerm "scan_out\[$chain\]"]
      if {$previous eq "NULL" || [$head_pin getNet] ne $previous} {
        error "scan_out\[$chain\] is not driven by u_head7"
      }
      $scan_out disconnect
      # The net keeps the port's name after the port leaves it, and the
      # written netlist then joins the head's output straight to the port,
      # past the top's flops. It takes a name of its own.
      $previous rename "u_head7_scan_out_$chain"
    } else {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
      }
      scan_release_port $scan_out
    }

    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_chain${chain}_$position"]
      }
      set previous [$qn getNet]
      puts $file "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    $scan_out connect $previous
    puts "scan: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
    incr chain
  }
  close $file
}
