# SCAN FLOP REPLACEMENT
# Every DFFHQN becomes the SDFH of the same drive and Vt. SDFH has only QN, as
# DFFHQN does, so the function is unchanged and the chains invert at each
# stage. odb cannot swap masters with different pin counts, so each flop is
# made anew under its own name. Any other flop stops the flow, since chains
# of one edge need no lockup latches.
proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr replaced
  }

  set plain {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDFL)} [[$inst getMaster] getName]]} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain] > 0} {
    error "flops left without scan: [lrange $plain 0 9]"
  }
  puts "scan: replaced $replaced flops"
  return $replaced
}

# SCAN CHAINS
# Chains are cut from the placed flops in strips of equal count from west to
# east. Each runs north along the west half of its strip and back south along
# the east half, so that both ends lie near the south edge. A flop whose output
# is a port, or whose name matches one of no_end_patterns, never ends a chain.
proc scan_stitch_chains {chain_count order_file no_end_patterns} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    error "only $flop_count scan flops for $chain_count chains"
  }
  set flops [lsort -integer -index 1 $flops]

  set chains {}
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach flop [concat $north $south] {
      lappend order [lindex $flop 0]
    }

    # Move the last flop that may end a chain to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {[scan_may_end_chain [lindex $order $index] $no_end_patterns]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains $order
    set first [expr {$last + 1}]
  }

  set file [open $order_file w]
  # Names as the netlist writes them, without odb's escapes.
  puts $file "# chain position instance (each stage inverts: SI is the QN of the stage before)"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "ports of chain $chain are missing"
    }

    set previous [$scan_in getNet]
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

    # The RTL ties scan_out low. Its constant driver goes, and the port moves
    # to the chain's last output.
    scan_release_port $scan_out
    $scan_out connect $previous
    puts "scan: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
  }
  close $file
}

proc scan_may_end_chain {inst no_end_patterns} {
  foreach pattern $no_end_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
}

# Removes the tie cell, and any buffer after it, that drives an output port.
proc scan_release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    set driver ""
    set load_count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr load_count
      }
    }
    if {$driver eq "" || $load_count > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
      error "[$bterm getName] is driven by $master [$inst getName], not by a constant"
    }
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}
