# Routed slew against the placement estimate

source [file join [file dirname [info script]] lib.tcl]
set corner $::env(CORNER)
load_corner $::env(ODB) $corner
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Collect the signal nets with eight loads or more
set nets {}
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] < 8} {
    continue
  }
  if {1 in [lmap pin $loads {sta::is_clock $pin}]} {
    continue
  }
  lappend nets [list $net $loads]
}
puts "slew_estimate: [llength $nets] nets with 8 loads or more at $corner"

proc worst_slew {loads} {
  set worst 0.0
  foreach pin $loads {
    set vertex [lindex [$pin vertices] 0]
    set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
  }
  return [expr {$worst * 1e12}]
}

# Time them with the estimate, then with the extraction
estimate_parasitics -placement
set estimates [lmap item $nets {worst_slew [lindex $item 1]}]
read_spef $::env(SPEF)
set stream [open $::env(OUT) w]
puts $stream "net\tloads\testimate_ps\trouted_ps"
set bins [dict create]
foreach item $nets estimate $estimates {
  lassign $item net loads
  set routed [worst_slew $loads]
  puts $stream [format "%s\t%d\t%.1f\t%.1f" [get_full_name $net] [llength $loads] $estimate $routed]
  if {$estimate <= 0} {
    error "slew_estimate: [get_full_name $net] has no estimated slew"
  }
  set count [llength $loads]
  set bin [expr {$count < 16 ? "8-15" : $count < 32 ? "16-31" : $count < 64 ? "32-63" : "64+"}]
  dict lappend bins $bin [expr {$routed / $estimate}]
}
close $stream

# Report the ratio by fanout
foreach bin {8-15 16-31 32-63 64+} {
  if {![dict exists $bins $bin]} {
    continue
  }
  set ratios [lsort -real [dict get $bins $bin]]
  set count [llength $ratios]
  puts [format "slew_estimate: %-6s loads, %5d nets, routed/estimate median %.2f, 99th %.2f, max %.2f" $bin $count \
    [lindex $ratios [expr {$count / 2}]] [lindex $ratios [expr {min($count - 1, int($count * 0.99))}]] [lindex $ratios end]]
}
