# Hang the SRAM clock pins on the register tree, each through its own buffer beside the macro.
#
# The tree is built with the SRAM clock pins held off it (cts_pre.tcl). Each pin then gets a
# buffer beside its macro, and that buffer's input joins the net of the pin's own (gated) tree
# whose arrival, plus the wire to the macro and the buffer, comes closest to the mean arrival
# at the flops of the pin's clock, with 0.1 ps a micron against long wires. Up to three
# rounds of measurement correct each pin's estimate.
# Needs the SDC with the built tree, and mean_arrival, iterm_arrival and iterm_xy from
# clock_timing.tcl; sets ::sram_clock_report.

set ::sram_clock_cell BUFx12f_ASAP7_75t_SL
set ::sram_clock_ps_per_um 0.25
set ::sram_clock_buffer_ps 25.0
set ::sram_clock_tolerance_ps 15.0

# Nets of the tree below a clock net, through buffers and delay cells, with each net's driver buffer
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set driver "NULL"
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
    # Only nets that a tree buffer drives: a clock gate's own output, loaded with a long wire,
    # slowed its whole branch by about 240 ps (r05, u_mvp/u_gate)
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      lappend nets [list $current $driver]
    }
  }
  return $nets
}

# The clock at the sinks of a net
proc net_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set clocks [get_property [get_pins $name] clocks]
      if {[llength $clocks] > 0} {
        return [get_full_name [lindex $clocks 0]]
      }
    }
  }
  return ""
}

# The candidate net whose estimated arrival at xy lies nearest the target
proc best_net {candidates xy target correction} {
  lassign $xy px py
  set best {}
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    lassign [iterm_xy $driver] x y
    set um [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
    set estimate [expr {$arrival + $::sram_clock_ps_per_um * $um + $::sram_clock_buffer_ps + $correction}]
    # Among equal estimates, the shorter wire
    set cost [expr {abs($estimate - $target) + 0.1 * $um}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $driver $um $estimate]
    }
  }
  return $best
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::sram_clock_cell]
if {$master eq "NULL"} {
  utl::error FLW 932 "no $::sram_clock_cell in the kit"
}
estimate_parasitics -placement
report_worst_slack -max > /dev/null
set sram_targets [dict create]
foreach clock {clk_core clk_ctrl} {
  dict set sram_targets $clock [mean_arrival $clock]
}

# One buffer beside each macro's clock pin, away from the macro
set sram_hang [dict create]
foreach {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 933 "$name/clk is already connected"
  }
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 934 "no net $net_name for $name"
  }
  set clock [net_clock $root]
  if {![dict exists $sram_targets $clock]} {
    utl::error FLW 935 "$name is on $net_name of clock $clock, which has no target"
  }
  lassign [iterm_xy $pin] px py
  set macro_box [$inst getBBox]
  set side [expr {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set bx [expr {$side < 0 ? [$macro_box xMin] - [ord::microns_to_dbu 4.0] : [$macro_box xMax] + [ord::microns_to_dbu 1.0]}]
  set buffer [odb::dbInst_create $block $master "sram_clkbuf_[dict size $sram_hang]"]
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "sram_clknet_[dict size $sram_hang]"]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  $pin connect $out
  set candidates {}
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    set arrival [iterm_arrival $driver]
    if {$arrival ne ""} {
      lappend candidates [list $net $driver $arrival]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 936 "no timed net under $net_name for $name"
  }
  dict set sram_hang $name [dict create buffer $buffer pin $pin clock $clock candidates $candidates \
    xy [list $bx $py] correction 0.0 net NULL estimate 0.0 um 0.0 measured 0.0]
}

# Choose, connect, measure; then correct each estimate by its error and choose again
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  dict for {name hang} $sram_hang {
    set target [dict get $sram_targets [dict get $hang clock]]
    lassign [best_net [dict get $hang candidates] [dict get $hang xy] $target [dict get $hang correction]] \
      net driver um estimate
    set input [[dict get $hang buffer] findITerm A]
    if {[$input getNet] ne $net} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      incr moved
    }
    dict set sram_hang $name net $net
    dict set sram_hang $name estimate $estimate
    dict set sram_hang $name um $um
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  dict for {name hang} $sram_hang {
    set measured [iterm_arrival [dict get $hang pin]]
    if {$measured eq ""} {
      utl::error FLW 937 "$name/clk has no arrival after hanging"
    }
    set error [expr {$measured - [dict get $hang estimate]}]
    dict set sram_hang $name measured $measured
    if {abs($measured - [dict get $sram_targets [dict get $hang clock]]) > $::sram_clock_tolerance_ps} {
      dict set sram_hang $name correction [expr {[dict get $hang correction] + $error}]
    }
  }
}

set ::sram_clock_report {}
dict for {name hang} $sram_hang {
  set target [dict get $sram_targets [dict get $hang clock]]
  set line [format "sram_clock: %s on %s, %.1f um, arrival %.1f ps against %.1f ps (%+.1f)" \
    $name [[dict get $hang net] getName] [dict get $hang um] [dict get $hang measured] $target \
    [expr {[dict get $hang measured] - $target}]]
  puts $line
  lappend ::sram_clock_report $line
}
