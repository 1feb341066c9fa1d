# Clock tree preparation

# Estimate clock wires on M5, where the trunk and branches run
set_wire_rc -clock -layer M5

# Stitch the scan chains by clock-gate group, then by location
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Take the SRAM clock pins off the tree, so that the builder balances registers only
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts_pre: [dict size $::sram_clock_nets] SRAM clock pins held off the tree"

# Keep the SRAM clock nets for the steps after the tree, which can also run on their own
set stream [open $::env(RESULTS_DIR)/sram_clock_nets.tcl w]
puts $stream [list set ::sram_clock_nets $::sram_clock_nets]
close $stream

# Build the core clock trunk, and leave the tree builder only the nets below it
if {$::env(CTS_TRUNK) == 1} {
  source $::env(PROJECT_DIR)/flow/cts_trunk.tcl
}
