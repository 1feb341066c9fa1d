# Unit boundaries for the size plan

# Read the planned units from the plan's first column
set plan [open [file join [file dirname [file normalize [info script]]] unit_size.csv]]
gets $plan
set units {}
while {[gets $plan line] >= 0} {
  set unit [lindex [split $line ,] 0]
  if {[regexp {^[a-z_][a-z0-9_]*$} $unit] && $unit ne $::env(DESIGN_NAME)} {
    lappend units $unit
  }
}
close $plan

# Keep the boundary of every planned unit, so that only the logic below it is flattened
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach unit $units {
  set kept 0
  foreach module $modules {
    if {[lindex [split $module {$}] 0] eq $unit} {
      setattr -mod -set keep_hierarchy 1 $module
      incr kept
    }
  }
  if {$kept == 0} {
    error "unit_size: no instance of planned unit $unit"
  }
  puts "unit_size: keeping $kept instance(s) of $unit"
}
