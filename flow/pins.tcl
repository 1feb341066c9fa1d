# Pin sides

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Ports by prefix
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Find the logic band between the macro rows, and the clock entry west of the south row
set band_bottom [$core yMin]
set band_top [$core yMax]
set entry_right [$core xMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    set entry_right [expr {min($entry_right, [$box xMin])}]
  }
}
set band [format "%.3f-%.3f" [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top]]
set entry [format "%.3f-%.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $entry_right]]
puts "pins: band $band um, clock entry $entry um"

# West and east: block parameters in, predictions out, both within the band
set_io_pin_constraint -pin_names [ports bp_*] -region left:$band
set_io_pin_constraint -pin_names [ports pred_*] -region right:$band

# North: AXI4 master, routed over the macro row
set_io_pin_constraint -pin_names [ports m_axi_*] -region top:*

# South: clock at the southwest corner, control and test pins beside it, chains along the edge
set core_left [ord::dbu_to_microns [$core xMin]]
set_io_pin_constraint -pin_names clk -region bottom:[format "%.3f-%.3f" $core_left [expr {$core_left + 2.0}]]
set_io_pin_constraint -pin_names [ports ctrl_clken core_rst_n ctrl_rst_n s_axil_* ctrl_irq scan_mode scan_en] \
  -region bottom:$entry
set_io_pin_constraint -pin_names [ports scan_in* scan_out*] -region bottom:*
