# Slack per clock on the placed design

source [file join [file dirname [info script]] lib.tcl]
load_slow_corner $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

# Report setup and hold for each clock at the slow corner
puts "placed_timing: [file tail $::env(ODB)] with [file tail $::env(SDC)]"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach side {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $side -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set tns 0.0
    foreach path [find_timing_paths -path_group $name -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "  %-10s %-5s worst %8s ps  total %10.1f ps" $name [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns]
  }
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
