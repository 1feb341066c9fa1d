# Stock tree trimming and padding

set block [ord::get_db_block]

# Trim the delay chain ahead of the control clock gate to the core clock's mean arrival.
# The tree builder balances the gate's branch against its own estimate and puts clk_ctrl
# about 430 ps behind clk_core, which every crossing then pays for in hold buffers.
report_worst_slack -max > /dev/null
set excess [expr {[mean_arrival clk_ctrl] - [mean_arrival clk_core]}]
set chain {}
set pin [get_pins u_clkrst/u_ctrl_gate/u_icg/CLK]
while {1} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    break
  }
  set cell [get_cells -of_objects $driver]
  if {![string match delaybuf* [get_full_name $cell]]} {
    break
  }
  lappend chain [get_full_name $cell]
  set pin [get_pins [get_full_name $cell]/A]
}
set step [expr {[llength $chain] > 0 ? 14.7 : 1.0}]
set count [expr {min([llength $chain], max(0, int(floor($excess / $step))))}]
puts [format "cts_post: clk_ctrl %.1f ps behind clk_core, %d of %d delay buffers ahead of its gate removed" \
  $excess $count [llength $chain]]
if {$count > 0} {
  remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  puts [format "cts_post: clk_ctrl now %.1f ps from clk_core" [expr {[mean_arrival clk_ctrl] - [mean_arrival clk_core]}]]
}

# Sink arrivals below a clock net, through tree buffers and clock gates
proc branch_arrivals {net} {
  set key [$net getName]
  if {[info exists ::branch_memo($key)]} {
    return $::branch_memo($key)
  }
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne ""} {
      if {$output ne "NULL"} {
        lappend arrivals {*}[branch_arrivals $output]
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
      set arrival [iterm_arrival $iterm]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  set ::branch_memo($key) $arrivals
  return $arrivals
}

proc retime_tree {} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  array unset ::branch_memo
}

# Take a buffer out of the tree, its loads moved to its input net
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Trim delay buffers above late branches. The builder pads each gated branch against its own
# estimate and left some of them late, such as the lane setup registers, 90 ps after the mean
# (r07). A delay buffer goes when every sink below it would still arrive within 5 ps of the
# mean without it.
set trimmed 0
for {set round 1} {$round <= 8} {incr round} {
  retime_tree
  set target [expr {[mean_arrival clk_core] - 5.0}]
  set late {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set arrivals [branch_arrivals $output]
    if {[llength $arrivals] == 0} {
      continue
    }
    set delay [expr {[iterm_arrival [$inst findITerm Y]] - [iterm_arrival [$inst findITerm A]]}]
    if {[tcl::mathfunc::min {*}$arrivals] - $delay >= $target} {
      lappend late $inst
    }
  }

  # Only the topmost of a chain goes in one round
  set topmost {}
  foreach inst $late {
    set above [[[$inst findITerm A] getNet] getFirstOutput]
    if {$above eq "NULL" || [lsearch -exact $late [$above getInst]] < 0} {
      lappend topmost $inst
    }
  }
  if {[llength $topmost] == 0} {
    break
  }
  foreach inst $topmost {
    bypass_buffer $inst
  }
  incr trimmed [llength $topmost]
  puts [format "cts_post: round %d, %d delay buffers above late branches removed" $round [llength $topmost]]
}

# Pad clock gates whose branch comes early. The lanes' work registers arrived 65 ps before the
# mean and took that from every path into them (r07). A gate gets one more buffer ahead of its
# clock pin a round while that brings its sinks' mean nearer the core mean and keeps its latest
# sink within 20 ps after it.
set padded 0
set step 15.0
for {set round 1} {$round <= 6} {incr round} {
  retime_tree
  set mean [mean_arrival clk_core]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "u_clkrst/u_ctrl_gate/u_icg"} {
      continue
    }
    set arrivals [branch_arrivals [[$inst findITerm GCLK] getNet]]
    if {[llength $arrivals] == 0} {
      continue
    }
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$average + $step / 2 < $mean && $latest + $step <= $mean + 20.0} {
      set pin [$inst findITerm CLK]
      lassign [iterm_xy $pin] x y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkpad_$padded -net_name clkpadnet_$padded
      incr padded
      incr count
    }
  }
  if {$count == 0} {
    break
  }
  puts [format "cts_post: round %d, %d clock gates padded" $round $count]
}
retime_tree
puts [format "cts_post: %d delay buffers trimmed, %d pad buffers added, clk_core mean arrival %.1f ps" \
  $trimmed $padded [mean_arrival clk_core]]
