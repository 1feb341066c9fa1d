# Abstract and netlists

puts "views_physical: [file tail $::env(ODB)]"
read_db $::env(ODB)

# Write the abstract
# The M9 straps of the supply nets are the block's VDD and VSS pins in the database.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "views_physical: wrote $::env(LEF)"

# Find the physical cells, which have no signal pin (fillers, taps, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
set physical [lsort $physical]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact -sorted $physical [[$inst getMaster] getName]] >= 0} {
    incr count
  }
}
puts "views_physical: $count instances of [llength $physical] physical masters"

# Write the netlists
write_verilog -include_pwr_gnd $::env(NETLIST_PHYSICAL)
puts "views_physical: wrote $::env(NETLIST_PHYSICAL)"
write_verilog -remove_cells $physical $::env(NETLIST)
puts "views_physical: wrote $::env(NETLIST)"
