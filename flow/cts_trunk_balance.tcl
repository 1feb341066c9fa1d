# Trunk branch balancing

# The tree builder balances none of the nets it is given against another, so every tap, gated
# branch and SRAM clock buffer arrives on its own. Pads go ahead of the early ones from the trunk
# down, each branch taking as many as fit below the latest sink before balancing.
set ::pad_cell BUFx12f_ASAP7_75t_SL
set ::pad_count 0
set ::pad_chains [dict create]

proc retime {} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
}

# Put count pad buffers ahead of one input pin
proc add_pads {iterm count} {
  set inst [$iterm getInst]
  set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
  set box [$inst getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins $name] -location $location \
      -buffer_name trunk_pad_$::pad_count -net_name trunk_padnet_$::pad_count
    dict lappend ::pad_chains $name [[[[$iterm getNet] getFirstOutput] getInst] getName]
    incr ::pad_count
  }
}

# Take back the last pad of each chain whose branch ends after the limit
proc trim_pads {limit} {
  set removed 0
  for {set round 1} {$round <= 4} {incr round} {
    retime
    set late {}
    dict for {name chain} $::pad_chains {
      if {[llength $chain] == 0} {
        continue
      }
      set block [ord::get_db_block]
      set arrivals {}
      set pad [$block findInst [lindex $chain end]]
      if {$pad ne "NULL"} {
        set arrivals [sinks_below [[$pad findITerm Y] getNet]]
      }
      if {[llength $arrivals] > 0 && [tcl::mathfunc::max {*}$arrivals] > $limit} {
        lappend late $name
      }
    }
    if {[llength $late] == 0} {
      break
    }
    set names {}
    foreach name $late {
      set chain [dict get $::pad_chains $name]
      lappend names [lindex $chain 0]
      dict set ::pad_chains $name [lrange $chain 1 end]
    }
    # remove_buffers strips every buffer when given no name
    if {[llength $names] > 0} {
      remove_buffers {*}$names
      incr removed [llength $names]
    }
  }
  puts "cts_trunk_balance: $removed pads taken back over $limit ps"
}

# Input pins of the clock cells on the nets that some instances drive
proc child_pins {insts} {
  set pins {}
  foreach inst $insts {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [clock_output $iterm] ni {"" NULL}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Pad each branch of one level up to the latest sink
proc pad_level {title pins step margin} {
  retime
  set branches {}
  foreach iterm $pins {
    set arrivals [sinks_below [clock_output $iterm]]
    if {[llength $arrivals] == 0} {
      continue
    }
    set value [tcl::mathfunc::max {*}$arrivals]
    lappend branches [list $iterm $value]
  }
  # The latest sink before balancing bounds every branch, so that pads never lengthen the insertion
  set latest $::latest_sink
  set added 0
  foreach branch $branches {
    lassign $branch iterm value
    set room [expr {$latest - $margin - $value}]
    set count [expr {$room < $::first_pad ? 0 : 1 + int(floor(($room - $::first_pad) / $step))}]
    if {$count > 0} {
      add_pads $iterm $count
      incr added $count
    }
  }
  puts [format "cts_trunk_balance: %s, %d branches, latest %.1f ps against %.1f ps, %d pads" $title \
    [llength $branches] [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]] $latest $added]
}

# Find the trunk by its names when the tree was built in another session
if {![info exists ::trunk_levels]} {
  set ::trunk_levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^trunk_(root|north|corner|spine_\d+)$} $name]} {
      dict lappend ::trunk_levels 0 $inst
    } elseif {[string match trunk_branch_* $name]} {
      dict lappend ::trunk_levels 1 $inst
    } elseif {[string match trunk_tap_* $name]} {
      dict lappend ::trunk_levels 2 $inst
    }
  }
}

# The first pad of a chain drives the wire to the branch and takes about 21 ps at SS, each
# further one about 14
set ::first_pad 21.0
set step 14.5
set margin 3.0
retime
set ::latest_sink 0.0
foreach inst [dict get $::trunk_levels 0] {
  if {[$inst getName] eq "trunk_root"} {
    set ::latest_sink [tcl::mathfunc::max {*}[sinks_below [[$inst findITerm Y] getNet]]]
  }
}
puts [format "cts_trunk_balance: latest sink before balancing %.1f ps" $::latest_sink]
set drivers [dict get $::trunk_levels 1]
set taps [dict get $::trunk_levels 2]
set sram_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_clkbuf_* [$inst getName]]} {
    lappend sram_buffers [$inst findITerm A]
  }
}
# Pad no two branches of one level where one lies below the other, or both take their pads
set driver_pins {}
foreach inst $drivers {
  lappend driver_pins [$inst findITerm A]
}
pad_level "tap and gate drivers" $driver_pins $step $margin
for {set round 1} {$round <= 2} {incr round} {
  pad_level "taps and clock gates, round $round" [child_pins $drivers] $step $margin
  pad_level "branches below taps, round $round" [child_pins $taps] $step $margin
  pad_level "SRAM clock buffers, round $round" $sram_buffers $step $margin
}
trim_pads [expr {$::latest_sink + 1.0}]
retime
puts "cts_trunk_balance: $::pad_count pad buffers placed"
