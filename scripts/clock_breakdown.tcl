# Clock insertion broken down by stage kind

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set corner $::env(CORNER)
load_corner $::env(ODB) $corner
set block [ord::get_db_block]

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max > /dev/null

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc iterm_arrival {iterm} {
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc slew {iterm} {
  if {[catch {get_property [get_pins [pin_name $iterm]] slew_max} value]} {
    return ""
  }
  return $value
}

# Kind of a clock stage, from its name and cell
proc stage_kind {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  foreach {pattern kind} {delaybuf_* delay clkpad_* pad sram_clkbuf_* sram clkbuf_0_* root clkbuf_* tree clkload* load} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

# Input pin of a clock stage
proc stage_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Stages from the clock port down to a sink pin
proc stages_to {sink} {
  set stages {}
  set pin $sink
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [stage_input $inst]
    set stages [linsert $stages 0 [list $inst $input $driver $pin]]
    if {$input eq "NULL"} {
      break
    }
    set pin $input
  }
  return $stages
}

# Print one path, stage by stage
proc report_stages {title sink} {
  puts "breakdown: $title [pin_name $sink], arrival [format %.1f [iterm_arrival $sink]] ps"
  puts [format "  %-6s %-26s %-58s %8s %8s %7s %7s %6s %5s %s" kind cell instance in out cell wire slew fanout "x,y (um)"]
  set totals [dict create]
  set first 1
  foreach stage [stages_to $sink] {
    lassign $stage inst input driver load
    set in [expr {$input eq "NULL" ? 0.0 : [iterm_arrival $input]}]
    set out [iterm_arrival $driver]
    set next [iterm_arrival $load]
    set kind [stage_kind $inst]
    set cell [expr {$out - $in}]
    set wire [expr {$next - $out}]
    dict set totals $kind [expr {([dict exists $totals $kind] ? [dict get $totals $kind] : 0.0) + $cell}]
    dict set totals wire [expr {([dict exists $totals wire] ? [dict get $totals wire] : 0.0) + $wire}]
    set box [$inst getBBox]
    set fanout [expr {[llength [[$driver getNet] getITerms]] - 1}]
    puts [format "  %-6s %-26s %-58s %8.1f %8.1f %7.1f %7.1f %6s %5d %.1f,%.1f" $kind [[$inst getMaster] getName] \
      [string range [string map {\\ {}} [$inst getName]] end-57 end] $in $out $cell $wire [slew $load] $fanout \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  set parts {}
  dict for {kind value} $totals {
    lappend parts [format "%s %.1f" $kind $value]
  }
  puts "  sum by kind: [join $parts {, }]"
}

# Register and SRAM clock pins
set sinks [clock_sinks $block]
set timed {}
foreach sink $sinks {
  if {[$sink getNet] eq "NULL"} {
    continue
  }
  set value [iterm_arrival $sink]
  if {$value ne ""} {
    lappend timed [list $sink $value]
  }
}
set timed [lsort -real -index 1 $timed]
puts "breakdown: $corner corner, [llength $timed] timed sinks"
report_stages earliest [lindex $timed 0 0]
report_stages latest [lindex $timed end 0]

# Insertion composition over every sink, by stage kind, with memo by net
proc net_parts {net} {
  global net_memo
  set key [$net getName]
  if {[info exists net_memo($key)]} {
    return $net_memo($key)
  }
  set parts [dict create root 0.0 tree 0.0 delay 0.0 gate 0.0 pad 0.0 sram 0.0 load 0.0 other 0.0 wire 0.0 levels 0]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [stage_input $inst]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set parts [net_parts [$input getNet]]
      set in [iterm_arrival $input]
      set above [[$input getNet] getFirstOutput]
      set out [iterm_arrival $driver]
      if {$in ne "" && $out ne ""} {
        set kind [stage_kind $inst]
        dict set parts $kind [expr {[dict get $parts $kind] + $out - $in}]
        if {$above ne "NULL"} {
          set top [iterm_arrival $above]
          if {$top ne ""} {
            dict set parts wire [expr {[dict get $parts wire] + $in - $top}]
          }
        }
        dict incr parts levels
      }
    }
  }
  set net_memo($key) $parts
  return $parts
}

set kinds {root tree delay gate pad sram load other wire}
foreach group {early late all} {
  set sum($group) [dict create count 0 levels 0]
  foreach kind $kinds {
    dict set sum($group) $kind 0.0
  }
}
set count [llength $timed]
set index 0
foreach entry $timed {
  lassign $entry sink value
  set parts [net_parts [$sink getNet]]
  set driver [[$sink getNet] getFirstOutput]
  set last_wire [expr {$value - [iterm_arrival $driver]}]
  set groups all
  if {$index < $count / 10} {
    lappend groups early
  }
  if {$index >= $count - $count / 10} {
    lappend groups late
  }
  foreach group $groups {
    dict incr sum($group) count
    dict incr sum($group) levels [dict get $parts levels]
    foreach kind $kinds {
      set add [dict get $parts $kind]
      if {$kind eq "wire"} {
        set add [expr {$add + $last_wire}]
      }
      dict set sum($group) $kind [expr {[dict get $sum($group) $kind] + $add}]
    }
  }
  incr index
}
foreach group {early all late} {
  set n [dict get $sum($group) count]
  set line [format "breakdown: mean over %-5s sinks (%5d), levels %.1f:" $group $n [expr {double([dict get $sum($group) levels]) / $n}]]
  set total 0.0
  foreach kind $kinds {
    set value [expr {[dict get $sum($group) $kind] / $n}]
    set total [expr {$total + $value}]
    append line [format " %s %.1f" $kind $value]
  }
  puts "$line, total [format %.1f $total]"
}

# Arrivals below each trunk tap and clock gate
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [[$inst findITerm GCLK] getNet]
    set input [$inst findITerm CLK]
  } elseif {[regexp {^(trunk_tap_|trunk_spine_|trunk_branch_|clkbuf_regs_)} $name]} {
    set output [[$inst findITerm Y] getNet]
    set input [$inst findITerm A]
  } else {
    continue
  }
  if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set values [sinks_below $output]
  if {[llength $values] == 0} {
    continue
  }
  set box [$inst getBBox]
  puts [format "group: %-60s in %6.1f, %5d sinks, %6.1f %6.1f %6.1f (min mean max), at %.1f,%.1f" $name [iterm_arrival $input] \
    [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Clock path to the latest sink as the timer reports it
set late_inst [[lindex $timed end 0] getInst]
set late_name [string map {\\ {}} [$late_inst getName]]
catch {report_checks -path_delay min -from [get_pins $late_name/CLK] -format full_clock_expanded -fields {slew cap fanout} -digits 1}

