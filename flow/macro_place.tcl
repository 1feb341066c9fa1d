# Macro rows

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find one macro by a pattern on its flattened name.
# The database keeps the netlist's escapes (u_win\/gen_ref\[0\]...), so they are dropped before matching.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Window banks, context memories and write-back memory
proc bank {ref half index} {
  return [find_macro "u_win/gen_ref\\\[$ref\\\]\\.gen_half\\\[$half\\\]\\.gen_bank\\\[$index\\\]\\.u_sram/u_mem"]
}
set prev0 [find_macro {u_mvp/gen_prev\[0\]\.u_sram/u_mem}]
set prev1 [find_macro {u_mvp/gen_prev\[1\]\.u_sram/u_mem}]
set row0 [find_macro {u_mvp/gen_row\[0\]\.u_sram/u_mem}]
set row1 [find_macro {u_mvp/gen_row\[1\]\.u_sram/u_mem}]
set row2 [find_macro {u_mvp/gen_row\[2\]\.u_sram/u_mem}]
set row3 [find_macro {u_mvp/gen_row\[3\]\.u_sram/u_mem}]
set writeback [find_macro {u_mvp/u_wb/u_mem}]

# Split the width into six pair slots; every slot holds two macros facing one pin channel.
# Pairs stand back to back, and the width left over goes into the channels.
set macro_width [ord::dbu_to_microns [[$row0 getMaster] getWidth]]
set slots 6
set channel [expr {($core_right - $core_left) / $slots - 2 * $macro_width}]
if {$channel < 10.0} {
  utl::error FLW 902 [format "core too narrow for the macro rows: channel %.2f um" $channel]
}
set slot_width [expr {2 * $macro_width + $channel}]
puts [format "macro_place: %d slots of %.3f um, channel %.3f um" $slots $slot_width $channel]

set ::macro_channels {}

# Place one macro, its pins to the east when mirrored.
# place_macro moves the macro onto the pin tracks, which can lift it past the core edge, so it is stepped back one M4 pitch at a time.
proc put_macro {inst x north orient} {
  upvar core_top core_top core_bottom core_bottom
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$north ? $core_top - $height : $core_bottom}]
  set pitch 0.048
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {$north && [ord::dbu_to_microns [$box yMax]] > $core_top} {
      set y [expr {$y - $pitch}]
    } elseif {!$north && [ord::dbu_to_microns [$box yMin]] < $core_bottom} {
      set y [expr {$y + $pitch}]
    } else {
      break
    }
  }
  $inst setPlacementStatus LOCKED
}

# Place a pair in its slot, with a soft blockage over the channel and its mouth
proc put_pair {slot north west east} {
  upvar core_left core_left core_top core_top core_bottom core_bottom
  upvar slot_width slot_width macro_width macro_width channel channel
  set x [expr {$core_left + $slot * $slot_width}]
  if {$west ne ""} {
    put_macro $west $x $north MY
  }
  put_macro $east [expr {$x + $macro_width + $channel}] $north R0
  if {$west eq ""} {
    return
  }

  set depth 0.0
  foreach inst [list $west $east] {
    set depth [expr {max($depth, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
  }
  set mouth 5.0
  set left [expr {$x + $macro_width}]
  set right [expr {$left + $channel}]
  if {$north} {
    set bottom [expr {$core_top - $depth - $mouth}]
    set top $core_top
  } else {
    set bottom $core_bottom
    set top [expr {$core_bottom + $depth + $mouth}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  $blockage setSoft
  lappend ::macro_channels [list $left $bottom $right $top]
}

# North row, west to east: previous frame, motion rows 0 and 1, reference 0 banks
put_pair 0 1 $prev0 $prev1
put_pair 1 1 $row0 $row1
for {set index 0} {$index < 4} {incr index} {
  put_pair [expr {$index + 2}] 1 [bank 0 0 $index] [bank 0 1 $index]
}

# South row: the clock entry and control logic in the west of slot 0, then
# write-back, motion rows 2 and 3, and reference 1 banks below those of reference 0
put_pair 0 0 "" $writeback
put_pair 1 0 $row2 $row3
for {set index 0} {$index < 4} {incr index} {
  put_pair [expr {$index + 2}] 0 [bank 1 0 $index] [bank 1 1 $index]
}

puts "macro_place: [llength $::macro_channels] channels under soft blockages"
