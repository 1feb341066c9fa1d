# Clock tree completion and timing repair

set block [ord::get_db_block]

# Collect the buffers below a clock net that drive registers
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set drives_sink 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        set drives_sink 1
      }
    }
    if {$drives_sink} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of its own register tree
foreach {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set origin [$pin getBBox]
  set best "NULL"
  set best_distance 1e12
  foreach leaf [leaf_buffers [$block findNet $net_name]] {
    set driver "NULL"
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set distance 0
    } else {
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - [$origin xMin]) + abs($y - [$origin yMin])}]
    }
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 930 "no register tree under $net_name for $name"
  }
  $pin connect $best
  puts [format "cts_post: %s on %s, %.1f um from its buffer" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(IPE_SDC)
estimate_parasitics -placement
report_clock_skew

# Repair slews, then setup and hold
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
