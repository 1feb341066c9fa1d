# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Follow a clock net up through clock gates to the port
proc clock_gates_above {net} {
  if {$net eq "NULL"} {
    return {}
  }
  if {[info exists ::gates_above($net)]} {
    return $::gates_above($net)
  }
  set gates {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set gates [concat [clock_gates_above [[$gate findITerm CLK] getNet]] [list [string map {\\ {}} [$gate getName]]]]
  }
  set ::gates_above($net) $gates
  return $gates
}

# Sort scan flops by domain and by the clock gates above them.
# The synchronizer stages are DFFASRHQNx1, which is no scan cell, so no chain can end on one.
set members [dict create]
set flop_count 0
set control_count 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 920 "[$inst getName] is a falling-edge scan flop, which the chains do not take"
  }
  set gates [clock_gates_above [[$inst findITerm CLK] getNet]]
  set domain core
  if {[lsearch -glob $gates u_clkrst/u_ctrl_gate/*] >= 0} {
    set domain control
    incr control_count
  }
  set box [$inst getBBox]
  set ::flop_xy($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set ::flop_group($inst) [join $gates " > "]
  dict lappend members [list $domain $::flop_group($inst)] $inst
  incr flop_count
}
puts "scan_stitch: $flop_count scan flops in [dict size $members] clock-gate groups, $control_count on the control clock"

# Give each domain chains in proportion to its flops, at least one
if {$control_count == 0} {
  utl::error FLW 923 "no scan flop on the control clock"
}
set control_chains [expr {max(1, round($chain_count * $control_count / double($flop_count)))}]
set core_chains [expr {$chain_count - $control_chains}]

# Order flops by halving their bounding box across its longer side, down to single flops, much as
# the tree builder divides its sinks into branches. Each half is entered from the side nearer to
# where the order stands, which keeps the steps short.
proc halving_order {flops x y} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $::flop_xy($flop) 0}]
  set ys [lmap flop $flops {lindex $::flop_xy($flop) 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set values [expr {$axis ? $ys : $xs}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
  set lower {}
  set upper {}
  foreach flop $flops value $values {
    if {$value < $middle} {
      lappend lower $flop
    } else {
      lappend upper $flop
    }
  }
  if {[lindex [list $x $y] $axis] > $middle} {
    lassign [list $upper $lower] lower upper
  }
  set first [halving_order $lower $x $y]
  lassign $::flop_xy([lindex $first end]) x y
  return [concat $first [halving_order $upper $x $y]]
}

# Run through a domain's clock-gate groups from west to east, each in halving order, and cut the
# run into chains of equal length. A chain then leaves a group's branch of the tree only where the
# run moves on to the next group.
proc order_chains {members domain count} {
  set centres {}
  dict for {key flops} $members {
    if {[lindex $key 0] ne $domain} {
      continue
    }
    set total 0
    foreach flop $flops {
      incr total [lindex $::flop_xy($flop) 0]
    }
    lappend centres [list [expr {$total / [llength $flops]}] $flops]
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [$core xMin]
  set y [$core yMin]
  set run {}
  foreach centre [lsort -integer -index 0 $centres] {
    set group [halving_order [lindex $centre 1] $x $y]
    lassign $::flop_xy([lindex $group end]) x y
    lappend run {*}$group
  }
  set total [llength $run]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chains [lrange $run [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  }
  return $chains
}
set chains [concat [order_chains $members core $core_chains] [order_chains $members control $control_chains]]

# Count the steps between clock-gate groups, and the wire from flop to flop
set crossings 0
set steps 0
set length 0
foreach chain $chains {
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lassign $::flop_xy($from) from_x from_y
    lassign $::flop_xy($to) to_x to_y
    incr length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    incr steps
    if {$::flop_group($from) ne $::flop_group($to)} {
      incr crossings
    }
  }
}
puts [format "scan_stitch: %d of %d steps between clock-gate groups, %.0f um from flop to flop" \
  $crossings $steps [ord::dbu_to_microns $length]]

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
