# Kit update ECO results

source [file join [file dirname [info script]] lib.tcl]
set selftest [expr {[info exists ::env(SELFTEST)] && $::env(SELFTEST)}]
set limit_percent 10.0

proc fail {message} {
  puts "eco_check: FAIL, $message"
  exit 1
}

# The selftest corrupts copies of the start, so it needs no ECO database
set inputs [expr {$selftest ? {START KIT} : {START ECO KIT REPORT}}]
foreach name $inputs {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set paths [list $::env(START) $::env(KIT)/banned_cells.txt]
if {!$selftest} {
  lappend paths $::env(ECO)
}
foreach path $paths {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

# Read the banned cells of the kit update
set banned [dict create]
set stream [open $::env(KIT)/banned_cells.txt]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {slvt_sequential weakest_buffer_inverter four_input_aoi_oai}} {
    fail "unparsed line in banned_cells.txt: $line"
  }
  dict set banned [lindex $line 1] [list [lindex $line 0] [lindex $line 2]]
}
close $stream
if {![dict size $banned]} {
  fail "banned_cells.txt lists no cells"
}

# Read a database outside the timer, so that the edits of the selftest reach no callback
proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [list $db [[$db getChip] getBlock]]
}

puts "eco_check: start [file normalize $::env(START)]"
lassign [load_block $::env(START)] start_db start

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Instances whose cell the kit update bans
proc banned_problems {block} {
  set problems {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $::banned $cell]} {
      lappend problems "[plain_name $inst] is $cell, banned as [lindex [dict get $::banned $cell] 0]"
    }
  }
  return $problems
}

# Die, core and rows
proc outline_of {block} {
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [[$row getSite] getName]]
  }
  return [list die [box_text [$block getDieArea]] core [box_text [$block getCoreArea]] rows [lsort $rows]]
}

proc outline_problems {start eco} {
  set problems {}
  set before [outline_of $start]
  set after [outline_of $eco]
  foreach key {die core} {
    if {[dict get $before $key] ne [dict get $after $key]} {
      lappend problems "$key area is [dict get $after $key], was [dict get $before $key]"
    }
  }
  if {[dict get $before rows] ne [dict get $after rows]} {
    lappend problems "rows differ: [llength [dict get $after rows]] rows, were [llength [dict get $before rows]]"
  }
  return $problems
}

# Every pin with its net, direction, status and shapes
proc pins_of {block} {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [box_text $box] [$bpin getPlacementStatus]"
      }
    }
    set net [$bterm getNet]
    dict set pins [$bterm getName] [list [expr {$net eq "NULL" ? "-" : [$net getName]}] \
      [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }
  return $pins
}

proc pin_problems {start eco} {
  set problems {}
  set before [pins_of $start]
  set after [pins_of $eco]
  dict for {name pin} $before {
    if {![dict exists $after $name]} {
      lappend problems "pin $name is missing"
    } elseif {[dict get $after $name] ne $pin} {
      lappend problems "pin $name is {[dict get $after $name]}, was {$pin}"
    }
  }
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
      lappend problems "pin $name is new"
    }
  }
  return $problems
}

# Macros by name, with cell, place, orientation and status
proc macros_of {block} {
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $macros
}

proc macro_problems {start eco} {
  set problems {}
  set before [macros_of $start]
  set after [macros_of $eco]
  dict for {name macro} $before {
    if {![dict exists $after $name]} {
      lappend problems "macro [string map {\\ {}} $name] is missing"
    } elseif {[dict get $after $name] ne $macro} {
      lappend problems "macro [string map {\\ {}} $name] is {[dict get $after $name]}, was {$macro}"
    }
  }
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
      lappend problems "macro [string map {\\ {}} $name] is new"
    }
  }
  if {![dict size $before]} {
    lappend problems "the start database has no macro"
  }
  return $problems
}

# Standard cells by name, filler aside
proc cells_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Cells that differ, with the replacements of banned cells and their helper gates counted apart
proc change_counts {start eco} {
  set before [cells_of $start]
  set after [cells_of $eco]
  set counts [dict create cells [dict size $before] added 0 removed 0 resized 0 moved 0 \
    slvt_sequential 0 weakest_buffer_inverter 0 four_input_aoi_oai 0 helpers 0]
  dict for {name cell} $before {
    lassign $cell master location orient
    if {[dict exists $::banned $master]} {
      dict incr counts [lindex [dict get $::banned $master] 0]
      continue
    }
    if {![dict exists $after $name]} {
      dict incr counts removed
    } elseif {[lindex [dict get $after $name] 0] ne $master} {
      dict incr counts resized
    } elseif {[lrange [dict get $after $name] 1 2] ne [list $location $orient]} {
      dict incr counts moved
    }
  }
  dict for {name cell} $after {
    if {[dict exists $before $name]} {
      continue
    }
    if {[regexp {^(.*)_kit$} $name -> parent] && [dict exists $before $parent]
        && [dict exists $::banned [lindex [dict get $before $parent] 0]]} {
      dict incr counts helpers
    } else {
      dict incr counts added
    }
  }
  set changed [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
  dict set counts changed $changed
  dict set counts percent [expr {[dict get $counts cells] ? 100.0 * $changed / [dict get $counts cells] : 100.0}]
  return $counts
}

proc change_problems {counts} {
  if {![dict get $counts cells]} {
    return [list "the start database has no standard cell"]
  }
  if {[dict get $counts percent] >= $::limit_percent} {
    return [list [format "%d of %d standard cells differ (%.2f%%), the limit is under %.0f%%" \
      [dict get $counts changed] [dict get $counts cells] [dict get $counts percent] $::limit_percent]]
  }
  return {}
}

# Corrupt a fresh copy of the start once for each check, and expect that check alone to fail
proc all_problems {start eco} {
  return [dict create "no banned instance" [banned_problems $eco] outline [outline_problems $start $eco] \
    pins [pin_problems $start $eco] macros [macro_problems $start $eco] \
    "changed cells" [change_problems [change_counts $start $eco]]]
}

proc expect_only {failing problems} {
  set failures 0
  dict for {name found} $problems {
    if {$name eq $failing} {
      incr failures [expect_failure $name $found]
    } elseif {[llength $found]} {
      puts "  SELFTEST FAIL $name fails too: [lindex $found 0]"
      incr failures
    }
  }
  if {$failing eq "" && !$failures} {
    puts "  SELFTEST PASS every check passes"
  }
  return $failures
}

proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc move_cells {cells count} {
  foreach inst [lrange $cells 0 [expr {$count - 1}]] {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
  }
}

if {$selftest} {
  puts "eco_check selftest"
  set failures 0

  # Check that an unchanged copy passes
  lassign [load_block $::env(START)] copy_db copy
  puts "  unchanged copy"
  incr failures [expect_only {} [all_problems $start $copy]]

  # Add one instance of a banned cell
  set cell [lindex [dict keys $banned] 0]
  set master [$copy_db findMaster $cell]
  if {$master eq "NULL"} {
    fail "selftest found no LEF master for $cell"
  }
  odb::dbInst_create $copy $master eco_check_banned
  puts "  banned cell left: eco_check_banned is $cell"
  incr failures [expect_only "no banned instance" [all_problems $start $copy]]
  odb::dbDatabase_destroy $copy_db

  # Shrink the die by one unit
  lassign [load_block $::env(START)] copy_db copy
  set die [$copy getDieArea]
  $copy setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - 1}]]
  puts "  outline changed: die top edge one unit lower"
  incr failures [expect_only outline [all_problems $start $copy]]
  odb::dbDatabase_destroy $copy_db

  # Move the first pin along its edge by one track, 144 units
  lassign [load_block $::env(START)] copy_db copy
  set bterm [lindex [$copy getBTerms] 0]
  set bpin [lindex [$bterm getBPins] 0]
  set shapes {}
  foreach box [$bpin getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  set die [$copy getDieArea]
  set side [expr {[lindex $shapes 0 1] <= [$die xMin] || [lindex $shapes 0 3] >= [$die xMax]}]
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    if {$side} {
      odb::dbBox_create $bpin $layer $left [expr {$bottom + 144}] $right [expr {$top + 144}]
    } else {
      odb::dbBox_create $bpin $layer [expr {$left + 144}] $bottom [expr {$right + 144}] $top
    }
  }
  $bpin setPlacementStatus $status
  puts "  pin moved: [$bterm getName] by 144 units"
  incr failures [expect_only pins [all_problems $start $copy]]
  odb::dbDatabase_destroy $copy_db

  # Move one macro by one site
  lassign [load_block $::env(START)] copy_db copy
  foreach inst [$copy getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 54}] $y
      $inst setPlacementStatus $status
      puts "  macro moved: [plain_name $inst] by 54 units"
      break
    }
  }
  incr failures [expect_only macros [all_problems $start $copy]]
  odb::dbDatabase_destroy $copy_db

  # Flip another macro
  lassign [load_block $::env(START)] copy_db copy
  foreach inst [lreverse [$copy getInsts]] {
    if {[[$inst getMaster] isBlock]} {
      set orient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
      set box [$inst getBBox]
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus $status
      puts "  macro flipped: [plain_name $inst] to $orient"
      break
    }
  }
  incr failures [expect_only macros [all_problems $start $copy]]
  odb::dbDatabase_destroy $copy_db

  # Change just under and then just over the limit, by moves, a resize, an addition and a removal
  lassign [load_block $::env(START)] copy_db copy
  set cells [standard_cells $copy]
  set under [expr {int(ceil([llength $cells] * $limit_percent / 100.0)) - 1}]
  set resized ""
  foreach inst [lreverse $cells] {
    if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_R"} {
      set resized $inst
      break
    }
  }
  if {$resized eq "" || ![$resized swapMaster [$copy_db findMaster BUFx6f_ASAP7_75t_R]]} {
    fail "selftest found no BUFx4_ASAP7_75t_R to resize"
  }
  odb::dbInst_destroy [lindex $cells [expr {[lindex $cells end] eq $resized ? "end-1" : "end"}]]
  odb::dbInst_create $copy [$copy_db findMaster BUFx4_ASAP7_75t_R] eco_check_added
  move_cells $cells [expr {$under - 3}]
  set counts [change_counts $start $copy]
  puts [format "  cells changed: %d of %d (%.3f%%), %d moved, %d resized, %d added, %d removed" \
    [dict get $counts changed] [dict get $counts cells] [dict get $counts percent] [dict get $counts moved] \
    [dict get $counts resized] [dict get $counts added] [dict get $counts removed]]
  incr failures [expect_only {} [all_problems $start $copy]]
  move_cells [lrange $cells [expr {$under - 3}] end] 1
  set counts [change_counts $start $copy]
  puts [format "  cells changed: %d of %d (%.3f%%)" [dict get $counts changed] [dict get $counts cells] \
    [dict get $counts percent]]
  incr failures [expect_only "changed cells" [all_problems $start $copy]]
  odb::dbDatabase_destroy $copy_db

  if {$failures} {
    puts "eco_check selftest: FAIL, $failures checks passed a bad input or failed a good one"
    exit 1
  }
  puts "eco_check selftest: PASS, every check fails on its bad input alone"
  exit 0
}

# Judge the ECO against its start
puts "eco_check: ECO   [file normalize $::env(ECO)]"
lassign [load_block $::env(ECO)] eco_db eco
set failures 0
incr failures [report_check "no banned instance" [banned_problems $eco]]
incr failures [report_check "outline" [outline_problems $start $eco]]
incr failures [report_check "pins" [pin_problems $start $eco]]
incr failures [report_check "macros" [macro_problems $start $eco]]
set counts [change_counts $start $eco]
incr failures [report_check "changed cells" [change_problems $counts]]

# Write the figures
set lines {}
lappend lines "Kit update ECO results"
lappend lines ""
lappend lines "Start  [file normalize $::env(START)]"
lappend lines "ECO    [file normalize $::env(ECO)]"
lappend lines "Kit    [file normalize $::env(KIT)]"
lappend lines ""
lappend lines "Banned instances replaced"
foreach kind {slvt_sequential weakest_buffer_inverter four_input_aoi_oai} {
  lappend lines [format "  %-26s %8d" $kind [dict get $counts $kind]]
}
lappend lines [format "  %-26s %8d" "helper gates" [dict get $counts helpers]]
lappend lines ""
lappend lines "Standard cells of the start, filler aside: [dict get $counts cells]"
foreach kind {added removed resized moved} {
  lappend lines [format "  %-26s %8d" $kind [dict get $counts $kind]]
}
lappend lines [format "  %-26s %8d  (%.2f%%, under %.0f%% required)" "changed in all" [dict get $counts changed] \
  [dict get $counts percent] $limit_percent]
lappend lines ""
lappend lines "Macros [dict size [macros_of $eco]], pins [llength [$eco getBTerms]]"
lappend lines [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]
file mkdir [file dirname $::env(REPORT)]
set stream [open $::env(REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
