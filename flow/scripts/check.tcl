source $::env(FLOW_SCRIPTS)/libraries.tcl

read_db $::env(INPUT_DB)
set_flow_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# Every warning while the SDC is read fails, since each one is a name that
# matched nothing or a command that did not apply.
if {[catch {tee -quiet -variable sdc_log "read_sdc $::env(SDC_FILE)"} message]} {
  lappend failures "sdc: $message"
} else {
  foreach line [split $sdc_log "\n"] {
    if {[regexp {(WARNING|ERROR) STA-} $line]} {
      lappend failures "sdc: $line"
    }
  }
}

# UNCONSTRAINED ENDPOINTS
if {$::env(CHECK_ENDPOINTS)} {
  if {[catch {tee -quiet -variable setup_log {check_setup -verbose}} message]} {
    lappend failures "check_setup: $message"
  } else {
    foreach line [split [string trim $setup_log] "\n"] {
      lappend failures "check_setup: $line"
    }
  }
}

# MACROS
# Placed, inside the core, on the 0.048 um grid of the M4 and M5 tracks, and
# clear of each other.
set core [$block getCoreArea]
set grid [expr {round(0.048 * $dbu)}]
set manufacturing [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach coordinate [list [$box xMin] [$box yMin]] {
    if {$coordinate % $grid != 0 || ($manufacturing > 0 && $coordinate % $manufacturing != 0)} {
      lappend failures "macro $name at ([$box xMin], [$box yMin]) is off the grid"
      break
    }
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macros found"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend failures "macros $name and $other overlap"
    }
  }
}

# SUPPLIES
# Cells are not legal yet, so the grid check covers the fixed instances only,
# and every supply pin is checked for its net by name.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}
# Each SRAM supply pin must meet an M4-M5 via of its own net.
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[[$wire getBlockVia] getBottomLayer] getName] eq "M4"} {
        lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set reached 0
    foreach geometry [[$inst findITerm $net] getGeometries] {
      set rect [lindex $geometry 1]
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend failures "supply pin [$inst getName]/$net meets no M4-M5 via"
    }
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr unconnected] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins unconnected"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
set checked [expr {$::env(CHECK_ENDPOINTS) ? "constraints, endpoints" : "constraints"}]
puts "PASS $checked, macros and supplies of $::env(INPUT_DB) with $::env(SDC_FILE)"
