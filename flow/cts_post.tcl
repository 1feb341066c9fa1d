# Clock tree completion and timing repair

set block [ord::get_db_block]

# Save the tree as built, before the SRAM pins and repair change it
if {![info exists ::env(IPE_CTS_RESUME)]} {
  write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
}
source $::env(RESULTS_DIR)/sram_clock_nets.tcl

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(IPE_SDC)

# Time the free scan_en from the mean clock arrival, as every other port, or its hold at
# each SE pin is judged against an ideal edge and repair pads the whole net
if {[info exists ::env(IPE_SCAN_EN_FREE)]} {
  set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
}
estimate_parasitics -placement

# Mean clock arrival over the flops of one clock, in ps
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
  if {$count == 0} {
    utl::error FLW 931 "no clocked flop on $clock"
  }
  return [expr {$total / $count}]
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

# The SRAM clock pins, each through a buffer beside its macro, at the flops' mean arrival
source $::env(PROJECT_DIR)/flow/sram_clock.tcl
report_clock_skew

# Repair slews, then setup and hold
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
