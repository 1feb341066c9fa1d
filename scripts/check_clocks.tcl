# Clock insertion and skew at every sink

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set corner $::env(CORNER)
load_corner $::env(ODB) $corner
set block [ord::get_db_block]
set limits [dict create clk_core 350.0 clk_ctrl 420.0]
set skew_limit 80.0

# Parasitics from the routes, or estimated before routing
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Clock of a clock net, from the gates between it and the clock port
proc net_clock {net} {
  global net_clocks
  set name [$net getName]
  if {[info exists net_clocks($name)]} {
    return $net_clocks($name)
  }
  set clock clk_core
  set driver "NULL"
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    set input "NULL"
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$driver findITerm A]
    }
    if {[string match u_clkrst/u_ctrl_gate/* [string map {\\ {}} [$driver getName]]]} {
      set clock clk_ctrl
    } elseif {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set clock [net_clock [$input getNet]]
    }
  }
  set net_clocks($name) $clock
  return $clock
}


# Arrival of the rising clock edge at each sink, by clock
proc sink_arrivals {block} {
  set arrivals [dict create clk_core {} clk_ctrl {}]
  set missing {}
  foreach iterm [clock_sinks $block] {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {[$iterm getNet] eq "NULL" || $arrival eq "" || ![string is double $arrival]} {
      lappend missing "$name has no clock arrival"
      continue
    }
    dict lappend arrivals [net_clock [$iterm getNet]] [list $name $arrival]
  }
  return [list $arrivals $missing]
}

# Insertion and skew against their limits
proc clock_problems {block limits skew_limit} {
  report_worst_slack -max > /dev/null
  lassign [sink_arrivals $block] arrivals problems
  dict for {clock sinks} $arrivals {
    if {[llength $sinks] == 0} {
      lappend problems "$clock has no sinks"
      continue
    }
    set sorted [lsort -real -index 1 $sinks]
    lassign [lindex $sorted 0] early_name early
    lassign [lindex $sorted end] late_name late
    set skew [expr {$late - $early}]
    puts [format "  %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $sinks] $early $late $skew]
    puts "    earliest $early_name, latest $late_name"
    if {$late > [dict get $limits $clock]} {
      lappend problems [format "%s insertion %.1f ps at %s over %.0f ps" $clock $late $late_name [dict get $limits $clock]]
    }
    if {$skew > $skew_limit} {
      lappend problems [format "%s skew %.1f ps between %s and %s over %.0f ps" $clock $skew $early_name $late_name $skew_limit]
    }
  }
  return $problems
}

puts "check_clocks: $corner corner"
set failures [report_check "clock insertion and skew" [clock_problems $block $limits $skew_limit]]

# Put one SRAM clock pin on the clock port and expect the check to fail
if {[info exists ::env(SELFTEST)]} {
  set failures 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm clk]
      $pin disconnect
      $pin connect [[$block findBTerm clk] getNet]
      break
    }
  }
  incr failures [expect_failure "clock insertion and skew" [clock_problems $block $limits $skew_limit]]
}

if {$failures > 0} {
  puts "check_clocks: FAIL"
  exit 1
}
puts "check_clocks: PASS"
