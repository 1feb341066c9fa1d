# Core outline from the synthesized area

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

# Sum cell and macro areas, each plain flop at the size of the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    set master [[ord::get_db] findMaster "SDF${edge}x${drive}_$suffix"]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 2:1 core at the starting utilization, in whole sites and an even number of rows
set utilization $::env(CORE_UTILIZATION)
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set height [expr {sqrt($core_area / 2.0)}]
set rows [expr {2 * round($height / $row_height / 2.0)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $height / $site_width)}]
set width [expr {$sites * $site_width}]

# Leave a margin of 8 whole rows and sites between die and core, or as few as 4 where the die would
# exceed the locked area, and shrink the core in steps of 0.1% beyond that
if {![string is double -strict $::env(DIE_AREA_MAX)]} {
  puts "core_area: FAIL, no locked die area (DIE_AREA_MAX '$::env(DIE_AREA_MAX)')"
  exit 1
}
proc die_area {margin_rows} {
  global row_height site_width width height
  set margin_y [expr {$margin_rows * $row_height}]
  set margin_x [expr {round($margin_y / $site_width) * $site_width}]
  return [expr {(2 * $margin_x + $width) * (2 * $margin_y + $height)}]
}
set margin_rows 8
while {$margin_rows > 4 && [die_area $margin_rows] > $::env(DIE_AREA_MAX)} {
  incr margin_rows -1
}
while {[die_area $margin_rows] > $::env(DIE_AREA_MAX)} {
  set core_area [expr {$core_area * 0.999}]
  set height [expr {sqrt($core_area / 2.0)}]
  set rows [expr {2 * round($height / $row_height / 2.0)}]
  set height [expr {$rows * $row_height}]
  set sites [expr {round($core_area / $height / $site_width)}]
  set width [expr {$sites * $site_width}]
}
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {round($margin_y / $site_width) * $site_width}]
set core [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "core_area: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%, margin %d rows" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $margin_rows]

set out [open $::env(CORE_AREA_FILE) w]
puts $out "export CORE_AREA = $core"
puts $out "export DIE_AREA = $die"
close $out
