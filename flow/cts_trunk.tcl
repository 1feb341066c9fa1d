# Core clock trunk

set block [ord::get_db_block]
set ::trunk_cell BUFx16f_ASAP7_75t_SL
set ::tap_cell BUFx12f_ASAP7_75t_SL
set ::trunk_buffers {}
set ::trunk_levels [dict create]

proc trunk_buffer {name cell x y input level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 951 "no $cell in the kit"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_buffers $inst
  dict lappend ::trunk_levels $level $inst
  return $output
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Mean position of the sinks on a net
proc net_centroid {net} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_center $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Find the band between the macro rows
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < $core_middle} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
}
set center_y [ord::dbu_to_microns [expr {($south_top + $north_bottom) / 2}]]
set trunk_x [expr {$core_x0 + 1.4}]
set column_count [expr {[info exists ::env(TRUNK_COLUMNS)] ? $::env(TRUNK_COLUMNS) : 4}]
set column_width [expr {($core_x1 - $core_x0) / $column_count}]
set tap_size [expr {[info exists ::env(TRUNK_TAP_SIZE)] ? $::env(TRUNK_TAP_SIZE) : 250}]

proc column_of {x} {
  upvar 1 core_x0 core_x0 column_width column_width column_count column_count
  return [expr {min($column_count - 1, max(0, int(($x - $core_x0) / $column_width)))}]
}

# Collect the root net's sinks
set clock_port [$block findBTerm clk]
set root [$clock_port getNet]
set flops {}
set gates {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend flops $iterm
  }
}
puts "cts_trunk: [llength $flops] register pins and [llength $gates] clock gates on [$root getName]"
puts [format "cts_trunk: center line at %.2f um, %d columns of %.1f um" $center_y $column_count $column_width]

# Place the root buffer at the pin and the run north on M5, with one repeater
set pin_box [$clock_port getBBox]
set pin_x [expr {max([ord::dbu_to_microns [$pin_box xMin]], $core_x0 + 0.5)}]
set net [trunk_buffer trunk_root $::trunk_cell $pin_x [expr {$core_y0 + 0.5}] $root 0]
set net [trunk_buffer trunk_north $::trunk_cell $trunk_x [expr {($core_y0 + $center_y) / 2}] $net 0]
set net [trunk_buffer trunk_corner $::trunk_cell $trunk_x $center_y $net 0]

# Place the spine east along the center line on M6, one node at each column center. Each node
# drives the next one and, beside it, a tap driver and a gate driver.
set tap_drivers {}
set gate_drivers {}
for {set column 0} {$column < $column_count} {incr column} {
  set x [expr {$core_x0 + ($column + 0.5) * $column_width}]
  set net [trunk_buffer trunk_spine_$column $::trunk_cell $x $center_y $net 0]
  lappend tap_drivers [trunk_buffer trunk_branch_${column}_taps $::trunk_cell [expr {$x + 1.0}] [expr {$center_y + 0.54}] $net 1]
  lappend gate_drivers [trunk_buffer trunk_branch_${column}_gates $::trunk_cell [expr {$x + 1.0}] [expr {$center_y - 0.54}] $net 1]
}

# Split each column's register pins into bands of equal count, with a tap at each band's centroid
set by_column [dict create]
foreach iterm $flops {
  lassign [iterm_center $iterm] x y
  dict lappend by_column [column_of $x] [list $iterm $x $y]
}
set tap_nets {}
dict for {column members} $by_column {
  set members [lsort -real -index 2 $members]
  set bands [expr {max(1, int(ceil([llength $members] / double($tap_size))))}]
  set per_band [expr {int(ceil([llength $members] / double($bands)))}]
  for {set band 0} {$band < $bands} {incr band} {
    set part [lrange $members [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    if {[llength $part] == 0} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach entry $part {
      set sx [expr {$sx + [lindex $entry 1]}]
      set sy [expr {$sy + [lindex $entry 2]}]
    }
    set tx [expr {$sx / [llength $part]}]
    set ty [expr {$sy / [llength $part]}]
    set tap_net [trunk_buffer trunk_tap_${column}_$band $::tap_cell $tx $ty [lindex $tap_drivers $column] 2]
    foreach entry $part {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
    puts [format "cts_trunk: tap %d.%d at %.1f %.1f, %d register pins" $column $band $tx $ty [llength $part]]
  }
}

# Hang each clock gate on the gate driver of its group's column, and move it beside the driver.
# The gated branches are the slowest below the trunk (about 115 ps from a lane's work gate to its
# registers at SS, 205 ps below the fetch gate), so they hang no further east than the second
# last column, and the fetch gate on the first.
set early_gates [dict create u_fetch/u_clock_gate/u_icg 0]
set last_gate_column [expr {[info exists ::env(TRUNK_LAST_GATE_COLUMN)] ? $::env(TRUNK_LAST_GATE_COLUMN) : $column_count - 2}]
set gated_nets {}
set placed [dict create]
set gate_cell [expr {[info exists ::env(TRUNK_GATE_CELL)] ? $::env(TRUNK_GATE_CELL) : ""}]
foreach iterm $gates {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  set gated [[$inst findITerm GCLK] getNet]
  lappend gated_nets $gated
  set centroid [net_centroid $gated]
  if {[llength $centroid] == 0} {
    continue
  }
  lassign $centroid gx gy
  set column [column_of $gx]
  if {[dict exists $early_gates $name]} {
    set column [dict get $early_gates $name]
  }
  set column [expr {min($column, $last_gate_column)}]
  set feed [lindex $gate_drivers $column]
  lassign [iterm_center [$feed getFirstOutput]] x y
  set index [expr {[dict exists $placed $column] ? [dict get $placed $column] : 0}]
  dict set placed $column [expr {$index + 1}]
  set gate_x [expr {$x + 2.0 + 1.3 * ($index % 6)}]
  set gate_y [expr {$y - 0.27 * 2 * (1 + $index / 6)}]
  $inst setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
  $iterm disconnect
  $iterm connect $feed
  # Swap in a stronger clock gate of the same function when asked
  if {$gate_cell ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
  }
  puts [format "cts_trunk: %s on column %d at %.1f %.1f, group centroid %.1f %.1f" $name $column $gate_x $gate_y $gx $gy]
}

# List the nets below the taps for the tree builder, by their database names. The names go in one
# string, since a Tcl list would brace the escaped ones and the builder then finds none.
set clock_nets {}
foreach net [concat $tap_nets $gated_nets] {
  lappend clock_nets [$net getName]
}
puts "cts_trunk: [llength $::trunk_buffers] trunk buffers, [llength $clock_nets] nets for the tree builder"
# No dummy loads: the builder takes them down to INVx1, which the kit update bans
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
