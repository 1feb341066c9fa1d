# ECO placement and routing

# Read the repaired database and the routed one that the round started from
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set original [odb::dbDatabase_create]
odb::read_db $original $::env(ECO_ORIGINAL)
set routed [[$original getChip] getBlock]
puts "eco: [$block getName] against [file tail $::env(ECO_ORIGINAL)]"

# Note each routed cell's master and place, and each net's pins
set masters [dict create]
foreach inst [$routed getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc pin_names {net} {
  return [lsort [concat [lmap term [$net getITerms] {$term getName}] [lmap term [$net getBTerms] {$term getName}]]]
}
set routed_pins [dict create]
foreach net [$routed getNets] {
  dict set routed_pins [$net getName] [pin_names $net]
}
odb::dbDatabase_destroy $original

# Take out the fillers and start incremental global routing with the flow's layer settings
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Legalize the new and resized cells around the others, which stay where they are
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    fact changed new $name - [[$inst getMaster] getName]
  } elseif {[lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    fact changed resized $name [lindex [dict get $masters $name] 0] [[$inst getMaster] getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells placed among [llength $locked] locked ones"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the locked cells that moved, which must be none
set shifted 0
foreach inst $locked {
  if {[lrange [dict get $masters [$inst getName]] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr shifted
  }
}
puts "eco: $shifted locked cells moved"
fact route locked_moved $shifted
if {$shifted} {
  error "eco: detailed placement moved $shifted locked cells"
}

# Find the nets whose pins changed or moved
set touched [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lrange [dict get $masters $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [pin_names $net])} {
    dict set touched $name $net
  }
}

# Add the nets that an earlier attempt of this session could not reach (DRT-1231), since a pin beside
# the new cells can lose its access point while its net's old wire stays
set drop_file [file dirname $::env(ECO_OUTPUT)]/6_eco_drop_nets.txt
if {[file exists $drop_file]} {
  set stream [open $drop_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: $name of $drop_file is not a net"
    }
    dict set touched $name $net
  }
  close $stream
  puts "eco: nets of $drop_file added"
}

# Drop their wires, and reconnect a pin of each so that the router sees it as changed, since the
# repairs were made in other sessions
set dropped 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  set term [lindex [$net getITerms] 0]
  if {$term ne ""} {
    $term disconnect
    $term connect $net
  }
}
puts "eco: $moved cells moved, [dict size $touched] nets to route again, $dropped of them had wires"
fact route moved_cells $moved
fact route rerouted_nets [dict size $touched]
global_route -end_incremental

# Guide the nets that lie within one gcell, which incremental routing leaves without guides,
# over that gcell and its neighbours on M1 to M3
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set guided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] || [llength [pin_names $net]] < 2} {
    continue
  }
  set box [$net getTermBBox]
  set left [expr {max([$die xMin], (([$box xMin] - [lindex $xs 0]) / $pitch_x - 1) * $pitch_x + [lindex $xs 0])}]
  set bottom [expr {max([$die yMin], (([$box yMin] - [lindex $ys 0]) / $pitch_y - 1) * $pitch_y + [lindex $ys 0])}]
  set right [expr {min([$die xMax], (([$box xMax] - [lindex $xs 0]) / $pitch_x + 2) * $pitch_x + [lindex $xs 0])}]
  set top [expr {min([$die yMax], (([$box yMax] - [lindex $ys 0]) / $pitch_y + 2) * $pitch_y + [lindex $ys 0])}]
  foreach {layer via} {M1 M2 M2 M3 M3 M3} {
    set rect [odb::Rect]
    $rect init $left $bottom $right $top
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
    $guide setIsConnectedToTerm [expr {$layer eq "M1"}]
  }
  incr guided
}
puts "eco: $guided nets within one gcell guided by hand"
fact route local_guides $guided

# Stop here when detailed routing is left out, with the guides in the database
if {!$::env(ECO_DETAIL_ROUTE)} {
  puts "eco: ECO_DETAIL_ROUTE=0, so [dict size $touched] nets keep their guides without wires"
  write_db $::env(ECO_OUTPUT)
  return
}

# Route in detail
# On DRT-1231, note the nets of the pins that it names from the session's log, for the next attempt
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
              -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
  set log $::env(LOG_DIR)/[file rootname [file tail $::env(ECO_REPORT)]].log
  set stream [open $log]
  set text [read $stream]
  close $stream
  set nets {}
  # The router names the instance as the database does, with the hierarchy's slashes and brackets
  # escaped (u_win\/gen_lane\[0\]...), and the pin after the last slash
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is not a pin"
    }
    lappend nets [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
  }
  if {![llength $nets]} {
    error $message
  }
  set stream [open $drop_file a]
  puts $stream [join [lsort -unique $nets] \n]
  close $stream
  error "eco: detailed routing stopped with DRT-1231 on [join [lsort -unique $nets]], noted in $drop_file"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_eco_route_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/6_eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
fact route drc_violations $violations
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_route_antennas.log

# Fill, connect the supplies and write the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
