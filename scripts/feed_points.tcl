# Supply feed points for static drop

# The SoC puts a bump row every 40 um and alternates VDD and VSS bumps 21.6 um apart along it.
# Each bump lands on the nearest M9 strap of its own net, at the strap's centre line.
set bump_row_pitch 40.0
set bump_pitch 21.6

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

# Collect the M9 strap centres of each net
proc strap_centres {net} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend centres [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Snap each bump to the nearest strap of its net
set lines {}
foreach net {VDD VSS} {
  set straps [strap_centres $net]
  set points {}
  set offset [expr {$net eq "VDD" ? 0.0 : $bump_pitch / 2}]
  for {set y [expr {$bottom + $bump_row_pitch / 2}]} {$y < $top} {set y [expr {$y + $bump_row_pitch}]} {
    for {set x [expr {$left + $bump_pitch / 2 + $offset}]} {$x < $right} {set x [expr {$x + 2 * $bump_pitch}]} {
      set best [lindex $straps 0]
      foreach strap $straps {
        if {abs($strap - $x) < abs($best - $x)} {
          set best $strap
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} $best $y]
    }
  }
  puts "feed_points: $net [llength $points] points on [llength $straps] straps"
  lappend lines "sources.$net = \[[join [lsort -unique $points] {, }]\]"
}

set stream [open $::env(FEED_POINTS) w]
puts $stream [join $lines \n]
close $stream
