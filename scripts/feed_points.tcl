# Supply feed points for static drop

# Bump array over the block
set bump_pitch 40.0
set pad_diameter 20.0

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Centre the array on the die
set columns [expr {int($width / $bump_pitch) + 1}]
set rows [expr {int($height / $bump_pitch) + 1}]
set first_x [expr {[ord::dbu_to_microns [$die xMin]] + ($width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {[ord::dbu_to_microns [$die yMin]] + ($height - ($rows - 1) * $bump_pitch) / 2}]
puts "feed_points: $columns x $rows bumps from ([format %.3f $first_x], [format %.3f $first_y]) um"

# Collect the M9 straps of a net as {centre width bottom top}
proc straps {net} {
  set supply [[ord::get_db_block] findNet $net]
  if {$supply eq "NULL"} {
    error "feed_points: the database has no net $net"
  }
  set found {}
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$wire getDX] >= [$wire getDY]} {
        error "feed_points: $net has an M9 wire that is not a vertical strap at ([ord::dbu_to_microns [$wire xMin]], [ord::dbu_to_microns [$wire yMin]])"
      }
      lappend found [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [ord::dbu_to_microns [$wire getDX]] [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  if {$found eq {}} {
    error "feed_points: $net has no M9 strap"
  }
  return $found
}

# Tile each strap of the bump's net under its round pad with source points
# The pad's vias reach every strap of its own net whose centre line runs under it.
set radius [expr {$pad_diameter / 2}]
set lines {}
foreach net {VDD VSS} parity {0 1} {
  set net_straps [straps $net]
  set points {}
  set bumps 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 != $parity} {
        continue
      }
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      set reached 0
      foreach strap $net_straps {
        lassign $strap centre strap_width bottom top
        set offset [expr {abs($centre - $x)}]
        if {$offset >= $radius} {
          continue
        }
        set chord [expr {sqrt($radius * $radius - $offset * $offset)}]
        set low [expr {max($y - $chord, $bottom) + $strap_width / 2}]
        set high [expr {min($y + $chord, $top) - $strap_width / 2}]
        for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + $strap_width}]} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $point]
          set reached 1
        }
      }
      if {!$reached} {
        error "feed_points: the $net bump at ([format %.3f $x], [format %.3f $y]) um reaches no M9 strap of its net"
      }
      incr bumps
    }
  }
  puts "feed_points: $net $bumps bumps, [llength $points] points on [llength $net_straps] straps"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

set stream [open $::env(FEED_POINTS) w]
puts $stream [join $lines \n]
close $stream
