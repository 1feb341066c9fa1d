# Floorplan and scan targets

source [file join [file dirname [info script]] lib.tcl]

set target_utilization 53.0
set minimum_channel 10.0
set flush 0.05

# Utilization at floorplan, taps and end caps aside
proc utilization_problems {block core} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * $area / $core_area}]
  puts [format "       utilization %.2f%% of %.1f um2" $percent $core_area]
  if {abs($percent - $::target_utilization) > 1.0} {
    return [list [format "utilization %.2f%% is not %.0f%% +-1" $percent $::target_utilization]]
  }
  return {}
}

# Core outline twice as wide as high
proc outline_problems {core} {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  puts [format "       core %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]]]
  if {abs($ratio - 2.0) > 0.02} {
    return [list [format "core aspect %.3f is not 2:1" $ratio]]
  }
  return {}
}

# Expected row and order of each macro, west to east
proc macro_plan {} {
  set north {{u_mvp/gen_prev\[0\]} {u_mvp/gen_prev\[1\]} {u_mvp/gen_row\[0\]} {u_mvp/gen_row\[1\]}}
  set south {{u_mvp/u_wb/} {u_mvp/gen_row\[2\]} {u_mvp/gen_row\[3\]}}
  foreach ref {0 1} {
    foreach bank {0 1 2 3} {
      foreach half {0 1} {
        set pattern "u_win/gen_ref\\\[$ref\\\]\\.gen_half\\\[$half\\\]\\.gen_bank\\\[$bank\\\]\\."
        if {$ref == 0} {
          lappend north $pattern
        } else {
          lappend south $pattern
        }
      }
    }
  }
  return [list north $north south $south]
}

proc macros_in {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$pattern" [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Pin edge of a macro: its LEF pins are on the west edge, so a mirrored macro faces east
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}

# Rows, order, orientation, channels and their blockages
proc macro_problems {block core} {
  set problems {}
  set count 0
  foreach {row patterns} [macro_plan] {
    set previous ""
    foreach pattern $patterns {
      set insts [macros_in $block $pattern]
      if {[llength $insts] != 1} {
        lappend problems "$pattern matches [llength $insts] macros"
        continue
      }
      set inst [lindex $insts 0]
      incr count
      set name [plain_name $inst]
      set box [$inst getBBox]
      if {$row eq "north" && [microns [expr {[$core yMax] - [$box yMax]}]] > $::flush} {
        lappend problems "$name is not flush with the north core edge"
      }
      if {$row eq "south" && [microns [expr {[$box yMin] - [$core yMin]}]] > $::flush} {
        lappend problems "$name is not flush with the south core edge"
      }
      if {$previous ne ""} {
        set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {$gap < 0} {
          lappend problems "$name is not east of [plain_name $previous]"
        } elseif {$gap > 0 && $gap < $::minimum_channel} {
          lappend problems [format "channel of %.3f um east of %s" $gap [plain_name $previous]]
        }
        set facing [expr {[pin_side $previous] eq "east" || [pin_side $inst] eq "west"}]
        if {$gap == 0 && $facing} {
          lappend problems "pins of $name or [plain_name $previous] face an abutting macro"
        }
        if {$gap > 0 && !([pin_side $previous] eq "east" && [pin_side $inst] eq "west")} {
          lappend problems "channel east of [plain_name $previous] has pins on one side only"
        }
        if {$gap > 0 && ![channel_blocked $block [[$previous getBBox] xMax] [$box xMin] $box]} {
          lappend problems "channel east of [plain_name $previous] has no soft blockage"
        }
      } elseif {[pin_side $inst] eq "west" && [$box xMin] - [$core xMin] < [ord::microns_to_dbu $::minimum_channel]} {
        lappend problems "$name faces the west core edge"
      }
      set previous $inst
    }
  }

  # Reference 1 banks below reference 0 banks
  foreach bank {0 1 2 3} {
    foreach half {0 1} {
      set upper [macros_in $block "u_win/gen_ref\\\[0\\\]\\.gen_half\\\[$half\\\]\\.gen_bank\\\[$bank\\\]\\."]
      set lower [macros_in $block "u_win/gen_ref\\\[1\\\]\\.gen_half\\\[$half\\\]\\.gen_bank\\\[$bank\\\]\\."]
      if {[llength $upper] == 1 && [llength $lower] == 1 && [[lindex $upper 0] getOrigin] ne "" &&
          [[[lindex $upper 0] getBBox] xMin] != [[[lindex $lower 0] getBBox] xMin]} {
        lappend problems "bank $bank half $half of reference 1 is not below reference 0"
      }
    }
  }
  puts "       $count macros in their rows"
  return $problems
}

# A soft blockage over the channel and past its mouth
proc channel_blocked {block left right macro_box} {
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right &&
        [$box yMin] <= [$macro_box yMin] && [$box yMax] >= [$macro_box yMax]} {
      return 1
    }
  }
  return 0
}

# Pins by prefix on their die edge, the clock at the southwest corner
proc pin_problems {block} {
  set die [$block getDieArea]
  set problems {}
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend problems "$name is not placed"
      continue
    }
    incr placed
    set side ""
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    }
    switch -glob $name {
      bp_* { set expected west }
      pred_* { set expected east }
      m_axi_* { set expected north }
      VDD - VSS { continue }
      default { set expected south }
    }
    if {$side ne $expected} {
      lappend problems "$name is on the [expr {$side eq {} ? {inside} : $side}] side, not $expected"
    }
    if {$name eq "clk" && [microns [expr {[$box xMin] - [$die xMin]}]] > 10.0} {
      lappend problems "clk is not at the southwest corner"
    }
  }
  puts "       $placed pins placed"
  return $problems
}

# Routing layers in the flow settings
proc layer_problems {settings} {
  set problems {}
  foreach {variable expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
    if {![regexp -line "^export $variable\\s*=\\s*(\\S+)" $settings -> value]} {
      lappend problems "$variable is not set"
    } elseif {$value ne $expected} {
      lappend problems "$variable is $value, not $expected"
    }
  }
  return $problems
}

# Trace a net back through the buffer tree to the scan_en port
proc on_scan_en {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Every flop a scan flop on scan_en, but the synchronizers' first two stages; no SLVT sequential, at most 28% SLVT
proc cell_problems {block} {
  set problems {}
  set cells 0
  set slvt 0
  set scan 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
        lappend problems "$name is a SLVT sequential cell ($master)"
      }
    }
    if {[regexp {^DFFASRHQN} $master]} {
      if {![regexp {^u_clkrst/u_(core|ctrl)_sync/u_stage[12]$} $name]} {
        lappend problems "$name is an asynchronous flop outside the synchronizers"
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend problems "$name is not a scan flop ($master)"
    } elseif {[regexp {^SDF} $master]} {
      incr scan
      if {![on_scan_en [[$inst findITerm SE] getNet]]} {
        lappend problems "$name SE is not on scan_en"
      }
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  puts [format "       %d cells, %d scan flops, %.1f%% SLVT" $cells $scan $share]
  if {$share > 28.0} {
    lappend problems [format "SLVT share %.1f%% is over 28%%" $share]
  }
  return $problems
}

set stream [open $::env(PROJECT_DIR)/flow/config.mk]
set settings [read $stream]
close $stream

# Floorplan checks on the floorplan database
read_db $::env(PLACED)
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(ODB)
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
puts "check_floorplan: [file tail $::env(ODB)]"
set failures 0
incr failures [report_check "utilization" [utilization_problems $block $core]]
incr failures [report_check "outline" [outline_problems $core]]
incr failures [report_check "macro rows, orientation and channels" [macro_problems $block $core]]
incr failures [report_check "routing layers" [layer_problems $settings]]

# Pin and scan checks on the placed database
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "check_floorplan: [file tail $::env(PLACED)]"
incr failures [report_check "pin sides" [pin_problems $block]]
incr failures [report_check "scan flops and Vt" [cell_problems $block]]
incr failures [report_check "placed macros" [macro_problems $block $core]]

# Corrupt one item at a time and expect each check to fail
if {[info exists ::env(SELFTEST)] && $::env(SELFTEST)} {
  puts "check_floorplan selftest"
  set wide [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + 3 * [$core dy]}] [$core yMax]]
  incr failures [expect_failure "utilization" [utilization_problems $block $wide]]
  incr failures [expect_failure "outline" [outline_problems $wide]]
  incr failures [expect_failure "routing layers" [layer_problems [string map {"MAX_ROUTING_LAYER = M7" "MAX_ROUTING_LAYER = M9"} $settings]]]

  set macro [lindex [macros_in $block {u_win/gen_ref\[0\]\.gen_half\[1\]\.gen_bank\[1\]\.}] 0]
  lassign [$macro getOrigin] x y
  set status [$macro getPlacementStatus]
  $macro setPlacementStatus PLACED
  $macro setLocation [expr {$x - [ord::microns_to_dbu 4.0]}] $y
  incr failures [expect_failure "channel width" [macro_problems $block $core]]
  $macro setLocation $x [expr {$y - [ord::microns_to_dbu 1.0]}]
  incr failures [expect_failure "flush row" [macro_problems $block $core]]
  $macro setLocation $x $y
  set left [[$macro getBBox] xMin]
  $macro setOrient MY
  $macro setLocation [expr {$x + $left - [[$macro getBBox] xMin]}] $y
  incr failures [expect_failure "orientation" [macro_problems $block $core]]
  $macro setOrient R0
  $macro setLocation $x $y
  $macro setPlacementStatus $status
  odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
  incr failures [expect_failure "channel blockage" [macro_problems $block $core]]

  set bterm [$block findBTerm {bp_data[0]}]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set die [$block getDieArea]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] 1000 [$die xMax] 1100
  incr failures [expect_failure "pin sides" [pin_problems $block]]

  odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] stray_flop
  incr failures [expect_failure "scan flops" [cell_problems $block]]
}

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks"
  exit 1
}
puts "check_floorplan: PASS"
