# Clock tree completion and timing repair

# Save the tree as built, before the SRAM pins and repair change it
if {![info exists ::env(IPE_CTS_RESUME)]} {
  write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
}
source $::env(RESULTS_DIR)/sram_clock_nets.tcl

# Time with the built tree
source $::env(PROJECT_DIR)/flow/clock_timing.tcl
read_tree_sdc

# Balance the branches
if {$::env(CTS_TRUNK) == 1} {
  # Hang the SRAM clock pins first, since the trunk's balancing pads their buffers too
  source $::env(PROJECT_DIR)/flow/sram_clock.tcl
  source $::env(PROJECT_DIR)/scripts/clock_tree.tcl
  source $::env(PROJECT_DIR)/flow/cts_trunk_balance.tcl
  read_tree_sdc
} else {
  source $::env(PROJECT_DIR)/flow/cts_stock_balance.tcl

  # Read the SDC again, so that the port budgets refer to the trimmed tree
  read_tree_sdc

  # The SRAM clock pins, each through a buffer beside its macro, at the flops' mean arrival
  source $::env(PROJECT_DIR)/flow/sram_clock.tcl
}
report_clock_skew

# Repair slews, then setup and hold. Setup repair works on the worst tenth of the violating
# endpoints: over all 610 it ran 50 minutes with the worst slack held at -65 ps (r07).
set ::env(TNS_END_PERCENT) 10
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
