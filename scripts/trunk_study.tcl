# Clock trunk study on the placed design
source $::env(PROJECT_DIR)/scripts/lib.tcl
set start [clock seconds]
load_corner $::env(PLACE_ODB) SS
read_sdc $::env(PLACE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::env(CTS_TRUNK) 1
source $::env(PROJECT_DIR)/flow/cts_pre.tcl
repair_clock_inverters
puts "trunk_study: clock_tree_synthesis $::env(CTS_ARGS)"
set cts_start [clock seconds]
clock_tree_synthesis {*}$::env(CTS_ARGS)
puts "trunk_study: tree built in [expr {[clock seconds] - $cts_start}] s"
estimate_parasitics -placement
detailed_placement

source $::env(PROJECT_DIR)/flow/clock_timing.tcl
read_tree_sdc
source $::env(PROJECT_DIR)/flow/sram_clock.tcl
report_worst_slack -max > /dev/null
set late {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend late [list [get_full_name $pin] $arrival]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $late] 0 9] {
  puts [format "trunk_study: before balancing %s %.1f ps" {*}$entry]
}
if {![info exists ::env(NO_BALANCE)]} {
  source $::env(PROJECT_DIR)/scripts/clock_tree.tcl
  source $::env(PROJECT_DIR)/flow/cts_trunk_balance.tcl
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_clock_skew
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(trunk_pad|trunk_|clkbuf_|clkload|delaybuf_|sram_clkbuf_)} $name -> kind]} {
    dict incr kinds "$kind [[$inst getMaster] getName]"
  }
}
dict for {kind count} $kinds {
  puts "trunk_study: $count $kind"
}
puts "trunk_study: done in [expr {[clock seconds] - $start}] s"
write_db $::env(OUT_ODB)
