# Slack of a routed database at one corner

source [file join [file dirname [info script]] lib.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
load_corner $::env(ODB) $corner

# Parasitics of the routed nets, or of the global routes
if {![info exists ::env(GLOBAL_ROUTE)] && ![file isfile $::env(SPEF)]} {
  puts "corner_timing: FAIL, no parasitics at $::env(SPEF)"
  exit 1
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Let the clock through every clock gate whose test enable the mode holds at 1
# OpenSTA passes no rising edge through an ICG whose SE is constant 1, which leaves its registers
# untimed in shift mode; a 0 on SE times them behind the gate as in functional use.
set held_gates 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_case_analysis 0 $pin
    incr held_gates
  }
}
puts "corner_timing: $held_gates clock gates with SE held at 1 opened for timing"

# Worst slack and total per check, over every path group
set report [open $::env(REPORT) w]
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]
  set failing [sta::endpoint_violation_count $delay]
  set line [format "%s %s %s wns_ps %.1f tns_ns %.3f failing %d" $mode $corner $check $worst $total $failing]
  puts "corner_timing: $line"
  puts $report $line
}

# List the worst setup slack at the clock-gate enables
set enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack]} {
    lappend enables [list [get_full_name $pin] $slack]
  }
}
foreach entry [lrange [lsort -real -index 1 $enables] 0 9] {
  set line [format "%s %s gate_enable %s setup_ps %.1f" $mode $corner {*}$entry]
  puts "corner_timing: $line"
  puts $report $line
}

# Count the pins over the slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set text [sta::redirect_string_end]
set line [format "%s %s slew_pins %d" $mode $corner [regexp -all -line {\(VIOLATED\)$} $text]]
puts "corner_timing: $line"
puts $report $line
puts $report [string trim $text]

# Worst hold paths, for the repair that follows
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORT).hold_paths
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORT).setup_paths
close $report
