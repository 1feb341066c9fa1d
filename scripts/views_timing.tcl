# Timing model at one corner

set corner $::env(CORNER)
puts "views_timing: $corner model of [file tail $::env(ODB)]"

# Read the database and this corner's Liberty only
# With several corners loaded, the fast model gets the slow clock-to-output.
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Read the corner's parasitics
if {![file isfile $::env(SPEF)]} {
  puts "views_timing: FAIL, no parasitics at $::env(SPEF)"
  exit 1
}
puts "views_timing: parasitics $::env(SPEF)"
read_spef $::env(SPEF)

# Read the functional constraints, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name ipe_$corner -cell_name ipe $::env(LIBERTY)
puts "views_timing: wrote $::env(LIBERTY)"
