# Flow checks after global placement

source [file join [file dirname [info script]] lib.tcl]
load_slow_corner $::env(ODB)
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Endpoints without a timing check in the functional mode
proc unconstrained_endpoints {} {
  set report [file join $::env(REPORTS_DIR) check_unconstrained.txt]
  check_setup -unconstrained_endpoints -verbose > $report
  set problems {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
      lappend problems "unconstrained $endpoint"
    }
  }
  close $stream
  return $problems
}

# Macros placed, fixed, on the grid, inside the core and apart
proc illegal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [plain_name $other]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend problems "no macros found"
  }
  return $problems
}

# Every supply pin on its net, and each supply net a connected grid
proc unconnected_supplies {} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[plain_name $inst]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend problems "$net: $message"
    }
  }
  return $problems
}

puts "check_flow: [file tail $::env(ODB)] with [file tail $::env(SDC)]"

# Legalize a globally placed database in memory, since the grid check needs cells on their rows
if {[info exists ::env(LEGALIZE)] && $::env(LEGALIZE)} {
  puts "check_flow: legalizing in memory for the supply check"
  detailed_placement
}
set failures 0
incr failures [report_check "unconstrained endpoints" [unconstrained_endpoints]]
incr failures [report_check "macro placement" [illegal_macros]]
incr failures [report_check "supply connections" [unconnected_supplies]]

# Corrupt one item at a time and expect each check to fail
if {[info exists ::env(SELFTEST)] && $::env(SELFTEST)} {
  puts "check_flow selftest"
  set_disable_timing [get_cells u_clkrst/u_ctrl_gate/u_icg]
  delete_clock [get_clocks clk_ctrl]
  incr failures [expect_failure "unconstrained endpoints" [unconstrained_endpoints]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro $inst
      break
    }
  }
  set status [$macro getPlacementStatus]
  lassign [$macro getOrigin] x y
  $macro setPlacementStatus PLACED
  $macro setLocation $x [expr {[[$block getCoreArea] yMax] - 1000}]
  incr failures [expect_failure "macro placement" [illegal_macros]]
  $macro setLocation $x $y
  $macro setPlacementStatus $status
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
      [$inst findITerm VDD] disconnect
      break
    }
  }
  incr failures [expect_failure "supply connections" [unconnected_supplies]]
}

if {$failures} {
  puts "check_flow: FAIL, $failures checks"
  exit 1
}
puts "check_flow: PASS"
