# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Follow a clock net up through clock gates to the port
proc clock_gates_above {net} {
  set gates {}
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    lappend gates [string map {\\ {}} [$driver getName]]
    set net [[$driver findITerm CLK] getNet]
  }
  return $gates
}

# Sort scan flops into the core and control domains
set domains [dict create core {} control {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 920 "[$inst getName] is a falling-edge scan flop, which the chains do not take"
  }
  set domain core
  foreach gate [clock_gates_above [[$inst findITerm CLK] getNet]] {
    if {[string match u_clkrst/u_ctrl_gate/* $gate]} {
      set domain control
    }
  }
  dict lappend domains $domain $inst
}
set flop_count [expr {[llength [dict get $domains core]] + [llength [dict get $domains control]]}]
puts "scan_stitch: $flop_count scan flops, [llength [dict get $domains control]] on the control clock"

# Give each domain chains in proportion to its flops, at least one
if {[llength [dict get $domains control]] == 0} {
  utl::error FLW 923 "no scan flop on the control clock"
}
set control_chains [expr {max(1, round($chain_count * [llength [dict get $domains control]] / double($flop_count)))}]
set core_chains [expr {$chain_count - $control_chains}]

# Cut a domain into columns of equal count, up the west half of each and down the east half
proc order_chains {flops count} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set total [llength $by_x]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set column [lrange $by_x $first $last]
    set half [expr {[llength $column] / 2}]
    set west [lrange $column 0 [expr {$half - 1}]]
    set east [lrange $column $half end]
    set up [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} $west]
    set down [lsort -command {apply {{a b} {
      expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
    }}} $east]
    lappend chains [concat $up $down]
  }
  return $chains
}
set chains [concat [order_chains [dict get $domains core] $core_chains] \
  [order_chains [dict get $domains control] $control_chains]]

# Give chains to scan_in ports from west to east along the south edge
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port scan_in\[$index\]"
  }
  set box [$bterm getBBox]
  lappend ports [list $index [$box xMin]]
}
set port_order {}
foreach port [lsort -integer -index 1 $ports] {
  lappend port_order [lindex $port 0]
}
set chains [lsort -command {apply {{a b} {
  expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}
}}} $chains]

# The net that reaches a flop from an input port, through a port buffer, added where missing
proc port_input_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "[string map {\[ _ \] {}} [$bterm getName]]_buffer"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "[string map {\[ _ \] {}} [$bterm getName]]_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# Drop a tie cell that drives nothing any more
proc drop_idle_tie {inst} {
  if {$inst eq "NULL" || ![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# Feed an output port from a net, through the port's buffer where there is one
proc drive_output_port {bterm net} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    foreach iterm [$old getITerms] {
      drop_idle_tie [$iterm getInst]
    }
    return
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    drop_idle_tie $tie
  }
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "[string map {\[ _ \] {}} [$bterm getName]]_buffer"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Stitch each chain, SI of each flop from QN of the one before
set records {}
foreach index $port_order chain $chains {
  set net [port_input_net [$block findBTerm "scan_in\[$index\]"]]
  set names {}
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $net
    }
    lappend names "\"[string map {\\ {}} [$flop getName]]\""
  }
  drive_output_port [$block findBTerm "scan_out\[$index\]"] $net
  puts "scan_stitch: chain $index, [llength $chain] flops"
  lappend records [format {{"index": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "flops": [%s]}} \
    $index $index $index [llength $chain] [join $names ", "]]
}

# Write the chain map for the shift simulation
set stream [open [file join $::env(RESULTS_DIR) scan_chains.json] w]
puts $stream "{\"chains\": \[\n[join $records ",\n"]\n\]}"
close $stream
