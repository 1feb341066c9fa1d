# Constraint read for the name check

source [file join [file dirname [info script]] lib.tcl]
load_slow_corner $::env(ODB)
puts "read_sdc: [file tail $::env(SDC)] on [file tail $::env(ODB)]"
read_sdc $::env(SDC)
