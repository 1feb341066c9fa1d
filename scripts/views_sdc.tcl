# Constraints of one mode as read on the database

set mode $::env(MODE)
puts "views_sdc: $mode mode on [file tail $::env(ODB)]"

# Read the database, one corner's Liberty and its parasitics
# The port budgets refer to the register nearest the mean clock arrival, which the parasitics decide.
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {![file isfile $::env(SPEF)]} {
  puts "views_sdc: FAIL, no parasitics at $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)

# Read and write the constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT)
puts "views_sdc: wrote $::env(OUTPUT)"
