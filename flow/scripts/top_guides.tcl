# UNITS BY QUERY
proc unit_insts {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^${pattern}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance under $pattern"
  }
  return $found
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The register behind a port, with the buffers and inverters in between.
proc port_register {port_name} {
  set bterm [$::block findBTerm $port_name]
  set net [$bterm getNet]
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    set frontier [list $net]
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend found $inst
        if {[repeater $inst]} {
          lappend frontier [output_net $inst]
        }
      }
    }
  } else {
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      lappend found $driver
      set net [expr {[repeater $driver] ? [input_net $driver] : "NULL"}]
    }
  }
  return $found
}

proc port_registers {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found {*}[port_register [$bterm getName]]
    }
  }
  return [lsort -unique $found]
}

# A broadcast stage: the registers and clock gate of generate block
# g_column[k], every gate whose loads are all among them (reset gating), and
# every gate driven only by them (the inverters behind their QN outputs).
proc column_stage {column insts} {
  # The netlist escapes the brackets of generate blocks in names.
  set pattern [format {g_column\\?\[%d\\?\]} $column]
  set stage {}
  foreach inst $insts {
    if {[regexp $pattern [$inst getName]]} {
      dict set stage $inst 1
    }
  }
  set gates {}
  foreach inst $insts {
    if {[dict exists $stage $inst] || [[$inst getMaster] isSequential]} continue
    set loads 0
    set stage_loads 0
    set net [output_net $inst]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[dict exists $stage [$iterm getInst]]} {
          incr stage_loads
        }
      }
    }
    set drivers 0
    set stage_drivers 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        incr drivers
        if {[dict exists $stage [$driver getInst]]} {
          incr stage_drivers
        }
      }
    }
    if {($loads > 0 && $loads == $stage_loads) || ($drivers > 0 && $drivers == $stage_drivers)} {
      lappend gates $inst
    }
  }
  return [concat [dict keys $stage] $gates]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# REGIONS
# Every cell of the top is fenced during global placement. The spine is cut
# into columns at the middles of the channels, and each pass-through stage has
# the spine's stretch of its edge channel. The ring stop has the west channel
# south of the spine, by its pins.
proc fence {name insts x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f um2, %.0f%% of (%.2f %.2f) to (%.2f %.2f)" \
    $name [llength $insts] [cell_area $insts] \
    [expr {100.0 * [cell_area $insts] / (($x2 - $x1) * ($y2 - $y1))}] $x1 $y1 $x2 $y2]
}

# A gate between two stages goes with the first region that claims it.
set fenced {}
proc claim {name insts} {
  set kept {}
  foreach inst $insts {
    if {![dict exists $::fenced $inst]} {
      dict set ::fenced $inst $name
      lappend kept $inst
    }
  }
  dict set ::members $name $kept
}

# Columns 1 to 3 hold the broadcast stage and reduction node of their heads.
set ingress_insts [unit_insts u_ingress]
for {set column 1} {$column < 4} {incr column} {
  claim column$column [concat [column_stage $column $ingress_insts] [unit_insts u_reduce$column]]
}
claim west_edge [port_registers pt_in_data*]
claim east_edge [port_registers pt_out_data*]
claim ring [unit_insts u_ring]

# Column 0 takes the rest: the west end (ingress with the first broadcast
# stage, requantizer, egress, registers and resets) and reduction node 0.
set rest {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [dict exists $fenced $inst]} continue
  lappend rest $inst
}
claim column0 $rest

set east_channel [expr {$die_width - $edge_channel}]
fence west_edge [dict get $members west_edge] 0 $spine_bottom $edge_channel $spine_top
for {set column 0} {$column < 4} {incr column} {
  set west [expr {$edge_channel + $column * $column_pitch - $channel / 2}]
  set east [expr {$west + $column_pitch}]
  fence column$column [dict get $members column$column] \
    [expr {max($west, $edge_channel)}] $spine_bottom [expr {min($east, $east_channel)}] $spine_top
}
fence east_edge [dict get $members east_edge] $east_channel $spine_bottom $die_width $spine_top
fence ring [dict get $members ring] 0 0 $edge_channel $spine_bottom

# CHANNELS
# The channels get no soft blockage. The global placer counts every blockage
# into the fixed area of each region, which then leaves a region no room at
# all. The placement stage reports any cell outside the spine and the ring's
# region instead.
