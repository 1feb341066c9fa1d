# Clock tree completion and timing repair

set block [ord::get_db_block]

# Save the tree as built, before the SRAM pins and repair change it
if {![info exists ::env(IPE_CTS_RESUME)]} {
  write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
}
source $::env(RESULTS_DIR)/sram_clock_nets.tcl

# Collect the nets below a clock net that reach flop clock pins from a tree buffer
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set drives_flop 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set drives_flop 1
      }
    }
    set driver "NULL"
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$drives_flop && $driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      lappend leaves [list $current $driver]
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of its own register tree
foreach {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set origin [$pin getBBox]
  set best "NULL"
  set best_distance 1e12
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$origin xMin]) + abs($y - [$origin yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 930 "no register tree under $net_name for $name"
  }
  $pin connect $best
  puts [format "cts_post: %s on %s, %.1f um from its buffer" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(IPE_SDC)

# Time the free scan_en from the mean clock arrival, as every other port, or its hold at
# each SE pin is judged against an ideal edge and repair pads the whole net
if {[info exists ::env(IPE_SCAN_EN_FREE)]} {
  set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
}
estimate_parasitics -placement

# Mean clock arrival over the flops of one clock
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max($count, 1)}]
}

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
report_clock_skew

# Repair slews, then setup and hold
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
