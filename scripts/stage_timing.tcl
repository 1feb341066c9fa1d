# Slack per clock at one corner, from placement, global routing or extracted parasitics

source [file join [file dirname [info script]] lib.tcl]
set corner $::env(CORNER)
load_corner $::env(ODB) $corner
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    source $::env(PROJECT_DIR)/flow/route_layers.tcl
    source $::env(PROJECT_DIR)/flow/global_route.tcl
    global_route
    estimate_parasitics -global_routing
  }
  default { read_spef $::env(PARASITICS) }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report setup and hold for each clock
puts "stage_timing: [file tail $::env(ODB)] with [file tail $::env(SDC)] at $corner, $::env(PARASITICS) parasitics"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach side {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $side -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set tns 0.0
    set count 0
    foreach path [find_timing_paths -path_group $name -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr count
    }
    puts [format "  %-10s %-5s worst %8s ps  total %10.1f ps  %6d endpoints" $name [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns $count]
  }
}

# Window read path, from the window SRAM outputs
set window_outputs [get_pins -of_objects [get_cells -hierarchical u_win/*/u_mem] -filter "direction == output"]
puts "stage_timing: window read path through [llength $window_outputs] SRAM outputs"
report_checks -path_delay max -through $window_outputs -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
