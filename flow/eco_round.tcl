# ECO round on the routed design

set step $::env(ECO_STEP)
set project $::env(PROJECT_DIR)
set facts [open $::env(ECO_REPORT) w]
set started [clock seconds]

# Offer this session first to the kernel when memory runs out, since a session can simply be run again
set stream [open /proc/[pid]/oom_score_adj w]
puts $stream 1000
close $stream

proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Database terminal of a register's clock pin, and the leaf buffer that drives it or nothing
proc clock_leaf {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set leaf [[$iterm getNet] getFirstOutput]
  if {$leaf eq "NULL" || [[$leaf getInst] findITerm A] eq "NULL"} {
    return [list $iterm ""]
  }
  return [list $iterm $leaf]
}

# First clock gate or port above a clock buffer, through the buffers of the tree
proc clock_root {inst} {
  if {[dict exists $::roots $inst]} {
    return [dict get $::roots $inst]
  }
  set start $inst
  while {[set input [$inst findITerm A]] ne "NULL"} {
    set net [$input getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      set root [expr {$net eq "NULL" ? "" : [$net getName]}]
      dict set ::roots $start $root
      return $root
    }
    set inst [[$net getFirstOutput] getInst]
  }
  dict set ::roots $start [$inst getName]
  return [$inst getName]
}
set roots [dict create]

proc db_location {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Find a pin or port by the name that a report prints
# Brackets of the flat instance names must be escaped for the lookup, while those of a macro's bus pin
# must not be, since they index the bus.
proc find_pin {name} {
  set divider [string last / $name]
  if {$divider < 0} {
    set pin [get_ports -quiet $name]
  } else {
    set inst [string map {[ \\[ ] \\] * \\* ? \\?} [string range $name 0 [expr {$divider - 1}]]]
    set pin [get_pins -quiet $inst/[string range $name [expr {$divider + 1}] end]]
  }
  if {[llength $pin] != 1} {
    error "eco: no single pin or port named $name"
  }
  return $pin
}

# Find a net by its full name, with the brackets of a flat name escaped or, for a port's bus bit, not
proc find_net {name} {
  set net [get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {$net eq ""} {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] != 1} {
    error "eco: no single net named $name"
  }
  return $net
}

# Pins over the slew limit as {pin net limit}. Without a list of nets to judge, the nets that a split has
# touched are left out, since they keep their old extraction until they are routed.
proc slew_violators {{judged {}}} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+/\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)} $line -> name limit]} {
      continue
    }
    set pin [find_pin $name]
    set net [expr {[$pin is_top_level_port] ? [get_nets -quiet [get_name $pin]] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength $judged]} {
      if {[get_full_name $net] in $judged} {
        lappend found [list $pin $net $limit]
      }
    } elseif {![llength [get_pins -quiet -of_objects $net -filter "full_name =~ eco_slew*"]]} {
      lappend found [list $pin $net $limit]
    }
  }
  return $found
}

# Drivers that the extraction does not cover, by the names that the annotation report prints
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  return [lsort -unique [lmap name [regexp -all -inline -line {^ \S+$} $text] {string trim $name}]]
}

# Count the delay cells that earlier sessions put in front of an endpoint
proc delay_cells {pin} {
  set count 0
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^eco_hold\d+$} [[$driver getInst] getName]]} {
      break
    }
    incr count
    set iterm [[$driver getInst] findITerm A]
  }
  return $count
}

proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|eco_hold)\d+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Close the session's figures with its run time and peak memory
proc finish {} {
  set stream [open /proc/self/status]
  regexp {VmHWM:\s+(\d+) kB} [read $stream] -> peak
  close $stream
  fact session seconds [expr {[clock seconds] - $::started}]
  fact session peak_mb [expr {$peak / 1024}]
  fact end
  close $::facts
}

# Route the repaired database in a session of its own
if {$step eq "route"} {
  source $project/scripts/eco_route.tcl
  finish
  exit
}

lassign [split $step :] corner mode role
set repairs [expr {$role eq "base" ? {} : ($role eq "swap" ? {swap} : $::env(ECO_REPAIRS))}]
puts "eco: $corner corner, $mode mode, repairs: [expr {[llength $repairs] ? $repairs : {none}}]"
fact step $corner $mode [expr {$role eq "base" ? "base" : "repair"}]

# Sizing for setup crashes in GlobalRouter::addDirtyNet on a database read from disk, unless a hold
# repair has run earlier in the session, so setup is repaired only after hold
if {"setup" in $repairs && "hold" ni $repairs} {
  error "eco: ECO_REPAIRS names setup without hold"
}

# Read the corner's Liberty views, from the kit update's folder when one is given
# The clock gates lose the 'when' of their GCLK arcs in a run-time copy. With ENA or SE held at 1
# (scan_mode in shift), OpenSTA otherwise passes no edge through the gate and leaves its registers
# untimed, while the sign-off times them.
set lib_dir [expr {[info exists ::env(ECO_LIB_DIR)] ? $::env(ECO_LIB_DIR) : ""}]
set views [dict get {FF BC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES SS WC_NLDM_LIB_FILES} $corner]
set gate_when {when : "(ENA) + (!ENA * SE)";}
set copies $::env(OBJECTS_DIR)/eco_liberty
file mkdir $copies
suppress_message STA 1212
foreach lib $::env($views) {
  if {$lib_dir ne ""} {
    set lib $lib_dir/[file tail $lib]
  }
  if {[string match *_SEQ_* [file tail $lib]]} {
    set stream [open $lib]
    if {[string match *.gz $lib]} {
      zlib push gunzip $stream
    }
    set text [read $stream]
    close $stream
    if {[string first $gate_when $text] >= 0} {
      set lib $copies/[file rootname [file tail $lib]].lib
      set stream [open $lib w]
      puts -nonewline $stream [string map [list $gate_when {}] $text]
      close $stream
    }
  }
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

# Load the database and the edits made ahead of the round
read_db $::env(ECO_INPUT)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
if {[info exists ::env(ECO_TCL)] && $::env(ECO_TCL) ne ""} {
  puts "eco: sourcing $::env(ECO_TCL)"
  source $::env(ECO_TCL)
}

# Time the corner as the sign-off does, with its extraction and the mode's SDC
# The SPEF is read again after the SDC, since the port loads reach a net's reduced model only then.
# Nets that the repairs add or change carry no wire until they are routed; the resizer then warns
# EST-0027. A placement estimate under the SPEF would cover them, but after the clock pins move it
# stops repair_design with EST-0104.
set spef $::env(ECO_SPEF_DIR)/$corner.spef
read_spef $spef
unset -nocomplain ::env(IPE_SCAN_EN_FREE)
set ::clock_tree_built 1
cd $project
source constraints/ipe_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
set_dont_use $::env(DONT_USE_CELLS)

# Check that the old extraction still covers every net that the earlier sessions left alone
# OpenSTA warns STA-1651 for each pin that a repair took off an extracted net, and times that net with
# its old wires. A driver that lacks parasitics must have lacked them in the baseline already, unless
# its net is new or its pins changed; the baseline notes those drivers and every net's pins.
proc net_pins {net} {
  return [lsort [concat [lmap term [$net getITerms] {$term getName}] [lmap term [$net getBTerms] {$term getName}]]]
}
set drivers [unannotated_drivers]
set dropped 0
if {$role eq "base"} {
  set stream [open $::env(ECO_NETS) w]
  foreach name $drivers {
    puts $stream "driver\t$name"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      puts $stream [join [list net [$net getName] {*}[net_pins $net]] \t]
    }
  }
  close $stream
} else {
  set noted [dict create driver {} net {}]
  set stream [open $::env(ECO_NETS)]
  foreach line [split [string trim [read $stream]] \n] {
    set fields [split $line \t]
    dict set noted [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
  }
  close $stream
  foreach name $drivers {
    if {[dict exists $noted driver $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    set db_net [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
    if {$db_net eq "NULL"} {
      puts "eco: $name lacks parasitics, and its net can't be traced"
      incr dropped
    } elseif {[dict exists $noted net [$db_net getName]] && [dict get $noted net [$db_net getName]] eq [net_pins $db_net]} {
      puts "eco: [$db_net getName] lost its parasitics, though its pins did not change"
      incr dropped
    }
  }
}
puts "eco: [llength $drivers] drivers without full parasitics, $dropped of them on unchanged nets"
fact spef unannotated_drivers [llength $drivers]
fact spef unchanged_unannotated $dropped
if {$dropped} {
  error "eco: the extraction no longer covers $dropped unchanged nets"
}

# Record slack, slew and the repair cells before and after the repairs
proc record {when} {
  fact $when setup_wns_ps [ps [sta::worst_slack_cmd max]]
  fact $when setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
  fact $when setup_fails [sta::endpoint_violation_count max]
  fact $when hold_wns_ps [ps [sta::worst_slack_cmd min]]
  fact $when hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
  fact $when hold_fails [sta::endpoint_violation_count min]
  set slew_pins [llength [slew_violators]]
  fact $when slew_pins $slew_pins
  fact $when cap_pins [sta::max_capacitance_violation_count]
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  fact $when clock_slew_ps [ps $worst] $worst_pin
  fact $when hold_buffers [hold_buffers]
  fact $when instances [llength [[ord::get_db_block] getInsts]]
  puts [format "eco: %s: setup %s ps, hold %s ps, %d slew pins, clock-pin slew %s ps" $when \
    [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]] $slew_pins [ps $worst]]
}
record before

# Note the setup slack of the nets and endpoints near failing at this corner, for the sessions at the
# other corners, which can't see it. Nets under ECO_SETUP_GUARD stay out of hold repair, and endpoints
# are listed up to four delay cells beyond it, as the budget for padding them.
set listed [expr {$::env(ECO_SETUP_GUARD) + 4 * $::env(ECO_DELAY_COST)}]
if {$role eq "base" && [info exists ::env(ECO_GUARD)]} {
  set nets [dict create]
  set drivers [get_pins -filter "direction == output" *]
  foreach port [all_inputs] {
    lappend drivers {*}[get_pins -quiet -of_objects [get_nets -quiet [get_name $port]] -filter "direction == input"]
  }
  foreach pin $drivers {
    set slack [get_property $pin slack_max]
    set net [get_nets -quiet -of_objects $pin]
    if {$slack ne "" && $slack < $::env(ECO_SETUP_GUARD) && $net ne ""} {
      set name [get_full_name $net]
      if {![dict exists $nets $name] || $slack < [dict get $nets $name]} {
        dict set nets $name $slack
      }
    }
  }
  set guard [open $::env(ECO_GUARD) w]
  puts $guard "step\t$corner\t$mode"
  dict for {name slack} $nets {
    puts $guard [format "net\t%s\t%.1f" $name $slack]
  }
  set ends 0
  foreach path [find_timing_paths -path_delay max -slack_max $listed -group_path_count 1000000 -endpoint_path_count 1] {
    puts $guard [format "endpoint\t%s\t%.1f" [get_full_name [$path pin]] [get_property $path slack]]
    incr ends
  }
  close $guard
  puts "eco: [dict size $nets] nets under $::env(ECO_SETUP_GUARD) ps and $ends endpoints under $listed ps of setup slack noted"
  fact repair guarded [dict size $nets] $ends
}

# Read the guard of the baseline session
set guarded [dict create net {} endpoint {} step {}]
if {$role ne "base" && [info exists ::env(ECO_GUARD)] && [file exists $::env(ECO_GUARD)]} {
  set stream [open $::env(ECO_GUARD)]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] kind name slack
    dict set guarded $kind $name $slack
  }
  close $stream
}

# Move each clock pin over the corner's slew target to the nearest leaf buffer on the same parent net
set targets [dict create {*}[string map {: { }} $::env(ECO_CLOCK_SLEW)]]
if {"clock" in $repairs && [dict exists $targets $corner]} {
  set target [expr {[dict get $targets $corner] * 1e-12}]
  set reach [ord::microns_to_dbu $::env(ECO_CLOCK_REACH)]
  set moved 0
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {max([$vertex slew rise max], [$vertex slew fall max]) <= $target} {
      continue
    }
    lassign [clock_leaf $pin] iterm leaf
    if {$leaf eq ""} {
      puts "eco: [get_full_name $pin] hangs on no leaf buffer, left as it is"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach sibling [[[[$leaf getInst] findITerm A] getNet] getITerms] {
      set inst [$sibling getInst]
      if {$inst eq [$leaf getInst] || [$inst getMaster] ne [[$leaf getInst] getMaster]} {
        continue
      }
      lassign [$inst getLocation] left bottom
      set distance [expr {abs($left - $x) + abs($bottom - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] > $reach} {
      puts "eco: [get_full_name $pin] has no other leaf buffer within $::env(ECO_CLOCK_REACH) um, left as it is"
      continue
    }
    set inst [lindex $nearest 1]
    puts [format "eco: %s moved from %s to %s, %.1f um away" [get_full_name $pin] \
      [[$leaf getInst] getName] [$inst getName] [ord::dbu_to_microns [lindex $nearest 0]]]
    $iterm disconnect
    $iterm connect [[$inst findITerm Y] getNet]
    incr moved
  }
  fact repair clock_pins_moved $moved
}

# Move each port register whose clock arrives over the corner's target from the mean of its clock's port
# registers to the leaf buffer of the same clock gate, within reach, that brings it nearest that mean
set targets [dict create {*}[string map {: { }} $::env(ECO_PORT_SKEW)]]
if {"port" in $repairs && [dict exists $targets $corner]} {
  set target [dict get $targets $corner]
  set reach [ord::microns_to_dbu $::env(ECO_PORT_REACH)]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }

  # Collect the registers at the ends of the port paths, by clock
  set groups [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set inst [get_full_name [[$path pin] instance]]
      if {![[$path pin] is_top_level_port] && [dict exists $clock_pins $inst]} {
        dict set groups [get_name [get_property $path endpoint_clock]] $inst 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {![$start is_top_level_port] && [dict exists $clock_pins [get_full_name [$start instance]]]} {
        dict set groups [get_name [get_property $path startpoint_clock]] [get_full_name [$start instance]] 1
      }
    }
  }

  # Leaf buffers of the tree
  set leaves {}
  foreach pin [dict values $clock_pins] {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
  }
  set leaves [lsort -unique $leaves]

  set moved 0
  dict for {clock registers} $groups {
    set total 0.0
    dict for {inst unused} $registers {
      set total [expr {$total + [get_property [dict get $clock_pins $inst] arrival_max_rise]}]
    }
    set mean [expr {$total / [dict size $registers]}]
    puts [format "eco: %d port registers on %s, mean clock arrival %.1f ps" [dict size $registers] $clock $mean]
    dict for {inst unused} $registers {
      set pin [dict get $clock_pins $inst]
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival - $mean) <= $target} {
        continue
      }
      lassign [clock_leaf $pin] iterm leaf
      if {$leaf eq ""} {
        puts "eco: port register $inst hangs on no leaf buffer, left at [format %.1f $arrival] ps"
        continue
      }

      # Keep the register's own wire delay and take the other leaf's arrival
      set wire [expr {$arrival - [get_property [find_pin [plain_name [$leaf getInst]]/Y] arrival_max_rise]}]
      set root [clock_root [$leaf getInst]]
      lassign [$iterm getAvgXY] found x y
      set best ""
      foreach other $leaves {
        if {$other eq [$leaf getInst] || [$other getMaster] ne [[$leaf getInst] getMaster] || [clock_root $other] ne $root} {
          continue
        }
        lassign [$other getLocation] left bottom
        set distance [expr {abs($left - $x) + abs($bottom - $y)}]
        if {$distance > $reach} {
          continue
        }
        set estimate [expr {[get_property [find_pin [plain_name $other]/Y] arrival_max_rise] + $wire}]
        if {$best eq "" || abs($estimate - $mean) < abs([lindex $best 0] - $mean)} {
          set best [list $estimate $other $distance]
        }
      }
      if {$best eq "" || abs([lindex $best 0] - $mean) > abs($arrival - $mean) - 2.0} {
        puts [format "eco: port register %s at %.1f ps, %.1f ps from the mean, has no better leaf buffer" $inst \
          $arrival [expr {$arrival - $mean}]]
        continue
      }
      lassign $best estimate other distance
      puts [format "eco: port register %s moved from %s to %s, %.1f um away, %.1f ps from the mean, about %.1f ps after" \
        $inst [[$leaf getInst] getName] [$other getName] [ord::dbu_to_microns $distance] [expr {$arrival - $mean}] \
        [expr {$estimate - $mean}]]
      $iterm disconnect
      $iterm connect [[$other findITerm Y] getNet]
      incr moved
    }
  }
  fact repair port_registers_moved $moved
}

# Split the nets over the slew limit: a buffer halfway to the late loads takes them over. Loads within
# ECO_SLEW_MARGIN percent of the limit go with them, since the new wires are not known yet. A list of
# nets restricts the judgement to them.
proc split_late_nets {{judged {}}} {
  set split 0
  set earlier [lmap cell [get_cells -quiet eco_slew*] {get_full_name $cell}]
  for {set round 1} {$round <= 2} {incr round} {
    set late [dict create]
    foreach item [slew_violators $judged] {
      lassign $item pin net limit
      if {[sta::is_clock $pin] || [dict exists $late [get_full_name $net]]} {
        continue
      }
      set loads {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set vertex [lindex [$load vertices] 0]
        if {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12 > $limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)} {
          lappend loads $load
        }
      }
      dict set late [get_full_name $net] [list $net $loads]
    }
    if {![dict size $late]} {
      break
    }
    dict for {name item} $late {
      lassign $item net loads
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} {
        puts "eco: $name has no single driver pin, left as it is"
        continue
      }
      if {![llength $loads]} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [db_location $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lassign [db_location [lindex $drivers 0]] x y
      set x [expr {($x + $sum_x / [llength $loads]) / 2}]
      set y [expr {($y + $sum_y / [llength $loads]) / 2}]
      puts [format "eco: %s, %d late loads of %d taken over by a buffer at (%.1f, %.1f)" $name [llength $loads] \
        [llength [get_pins -of_objects $net -filter "direction == input"]] $x $y]
      insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads -location [list $x $y] \
        -buffer_name eco_slew -net_name eco_slew_net
      incr split
    }

    # Judge the new buffers' nets in the next round too
    if {[llength $judged]} {
      foreach cell [get_cells -quiet eco_slew*] {
        if {[get_full_name $cell] ni $earlier} {
          lappend judged [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        }
      }
    }
  }
  return $split
}

# Nets that the repairs added carry no extraction until they are routed, and the placement estimate
# understates a routed net the more loads it has: over r09c's routed design at FF, the routed slew of
# nets with 8 to 15 loads was at most 1.88 times the estimate, and of nets with 64 loads or more up to
# 3.6 times (runs/r10_slew_estimate.rst), so 15 loads and 50% under the limit keep the route under it. r09c's one slew miss was a new 64-load scan-enable net that
# the estimate put at 198.6 ps and the route at 322.8 ps. An added net with more than ECO_ADDED_LOADS
# loads is cut into strips of at most that many across its loads' box, each driven by a new buffer at
# its centre; one estimated over ECO_ESTIMATE_MARGIN percent under its worst load's limit hands the
# half of its loads farthest from the driver to such a buffer. The new nets are judged again, up to
# four times. A net whose slew report can't be read stops the session.
proc estimated_late_nets {judged} {
  set margin [expr {$::env(ECO_ESTIMATE_MARGIN) / 100.0}]
  set late {}
  foreach name $judged {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "eco: added net $name is not in the design"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }

    # Leave clock nets to the clock repairs
    set clocked 0
    foreach load $loads {
      if {[sta::is_clock $load]} {
        set clocked 1
        break
      }
    }
    if {$clocked} {
      continue
    }
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -digits 1
    set text [sta::redirect_string_end]
    set found 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
        set found 1
        if {$slew > $limit * (1 - $margin) || [llength $loads] > $::env(ECO_ADDED_LOADS)} {
          lappend late [list $net $limit $slew]
        }
        break
      }
    }
    if {!$found} {
      error "eco: no slew check read for added net $name:\n$text"
    }
  }
  return $late
}

proc split_estimated_nets {judged} {
  set split 0
  set before [dict create]
  set stalled [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set late [estimated_late_nets $judged]
    if {![llength $late]} {
      break
    }
    foreach item $late {
      lassign $item net limit slew
      set name [get_full_name $net]

      # Leave a net that the last split did not speed up, since its driver or its old extraction sets
      # the slew, and another buffer only lengthens the chain
      if {[dict exists $stalled $name]} {
        continue
      }
      if {[dict exists $before $name] && $slew > 0.95 * [dict get $before $name]} {
        puts [format "eco: %s still estimated at %.1f ps after a split, left for the route" $name $slew]
        dict set stalled $name $slew
        continue
      }
      dict set before $name $slew
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} {
        error "eco: added net $name has no single driver pin"
      }
      lassign [db_location [lindex $drivers 0]] dx dy
      set ranked {}
      set xs {}
      set ys {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [db_location $load] x y
        lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $load $x $y]
        lappend xs $x
        lappend ys $y
      }
      set total [llength $ranked]
      if {$total > $::env(ECO_ADDED_LOADS)} {
        # Too many loads: strips of at most ECO_ADDED_LOADS loads across the longer side of their box,
        # each taken over by a buffer of its own
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
        set ranked [lsort -real -index $axis $ranked]
        set strips [expr {($total + $::env(ECO_ADDED_LOADS) - 1) / $::env(ECO_ADDED_LOADS)}]
        set groups {}
        for {set strip 0} {$strip < $strips} {incr strip} {
          lappend groups [lrange $ranked [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
        }
      } else {
        # Estimated too slow: the half of the loads farthest from the driver
        set ranked [lsort -real -decreasing -index 0 $ranked]
        set groups [list [lrange $ranked 0 [expr {($total + 1) / 2 - 1}]]]
      }
      foreach group $groups {
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
          lassign $entry distance load x y
          lappend loads $load
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {$total == 1} {
          set x [expr {($x + $dx) / 2}]
          set y [expr {($y + $dy) / 2}]
        }
        puts [format "eco: %s with %d loads estimated at %.1f ps against %.1f ps, %d taken over by a buffer at (%.1f, %.1f)" \
          $name $total $slew $limit [llength $loads] $x $y]
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads -location [list $x $y] \
          -buffer_name eco_estimate -net_name eco_estimate_net
        incr split
      }
    }
    # Estimate the new nets, and judge them with the rest
    foreach cell [get_cells -quiet eco_estimate*] {
      lappend judged [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
    set judged [lsort -unique $judged]
    estimate_parasitics -placement
    read_spef $::spef
  }
  set left [estimated_late_nets $judged]
  foreach item $left {
    lassign $item net limit slew
    puts [format "eco: %s with %d loads still estimated at %.1f ps against %.1f ps after the splits" [get_full_name $net] \
      [llength [get_pins -of_objects $net -filter "direction == input"]] $slew $limit]
  }
  fact repair estimated_late_left [llength $left]
  fact repair estimated_stalled [dict size $stalled]
  return $split
}

# Repair slew and capacitance
if {"slew" in $repairs} {
  repair_design

  # Split the late loads against a limit ECO_REPAIR_SLEW_MARGIN percent lower, and restore Liberty's.
  # The resizer times the nets that it repairs with the placement estimate, under which a routed net
  # near the limit reads fast, so it leaves them as they are.
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (100 - $::env(ECO_REPAIR_SLEW_MARGIN)) / 100.0}] [current_design]
  set split [split_late_nets]
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  fact repair slew_buffers [rsz::repair_design_buffer_count] $split
}

# Pad the endpoints that repair leaves with delay cells at the pin, which delay no other endpoint.
# Each cell spends ECO_DELAY_COST of the endpoint's setup slack at the slow corner, and an endpoint
# is padded only while that stays positive. The cells that earlier sessions put in front of the pin
# count against its budget too.
proc pad_hold_endpoints {} {
  set budgets [dict get $::guarded endpoint]
  set padded 0
  set left [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    # Take the endpoints' names first, since later edits free the path ends
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100000 \
                    -endpoint_path_count 1] {
      if {![[$path pin] is_top_level_port]} {
        lappend ends [list [get_full_name [$path pin]] [get_property $path slack]]
      }
    }
    set count 0
    foreach item $ends {
      lassign $item name hold
      set pin [find_pin $name]
      set budget [expr {([dict exists $budgets $name] ? [dict get $budgets $name] : $::listed) \
                          - [delay_cells $pin] * $::env(ECO_DELAY_COST)}]
      if {$budget < $::env(ECO_DELAY_COST)} {
        if {$hold < 0} {
          dict set left $name $hold
        }
        continue
      }
      insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin -location [db_location $pin] \
        -buffer_name eco_hold -net_name eco_hold_net
      incr padded
      incr count
    }
    if {!$count} {
      break
    }
    puts "eco: round $round, $count delay cells"
  }
  dict for {name hold} $left {
    puts [format "eco: %s left at %.1f ps of hold, with no setup slack at the slow corner to spend" $name $hold]
  }
  return [list $padded [dict size $left]]
}

# Repair hold away from the guarded nets
if {"hold" in $repairs} {
  set nets [lmap name [dict keys [dict get $guarded net]] {find_net $name}]
  if {[llength $nets]} {
    set_dont_touch $nets
    puts "eco: [llength $nets] nets guarded from hold repair"
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  if {[llength $nets]} {
    unset_dont_touch $nets
  }

  lassign [pad_hold_endpoints] padded left
  fact repair hold_delay_cells $padded
  fact repair hold_left_for_setup $left
}

# Repair setup by sizing and Vt swap only, with SLVT held to its share
proc slvt_cells {} {
  set cells 0
  set slvt 0
  set sequential 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        incr sequential
      }
    }
  }
  return [list $slvt $cells $sequential]
}
if {"setup" in $repairs && [dict exists $guarded step $corner] && [dict get $guarded step $corner] eq $mode} {
  lassign [slvt_cells] slvt_before cells sequential_before
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_SEQUENCE) -skip_pin_swap \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
  lassign [slvt_cells] slvt cells sequential
  puts [format "eco: SLVT on %d of %d cells before setup repair, %d after (%.2f%%), %d of them sequential" \
    $slvt_before $cells $slvt [expr {100.0 * $slvt / $cells}] $sequential]
  fact repair slvt_cells $slvt $cells $sequential
  if {100.0 * $slvt / $cells > $::env(ECO_SLVT_SHARE) || $sequential > $sequential_before} {
    error "eco: setup repair took SLVT over $::env(ECO_SLVT_SHARE)% of the cells or onto sequential cells"
  }
}

# Setup that the route took back, repaired on the routed design by Vt swap alone: a cell on a path under
# ECO_SWAP_MARGIN ps takes its SLVT twin, which has the same footprint and pins, so no wire changes and
# the extraction stays exact. Cells are swapped one at a time, the slowest cell of the path first, until
# the endpoint reaches the margin. Sequential cells keep their Vt, and SLVT stays within its share.
proc vt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] || ![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
    return ""
  }
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight] ||
      [lsort [lmap term [$other getMTerms] {$term getName}]] ne [lsort [lmap term [$master getMTerms] {$term getName}]]} {
    return ""
  }
  return $twin
}
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && [$pin instance] ne ""} {
      lappend cells [list [expr {$arrival - $previous}] [$pin instance]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $cells]
}
if {"swap" in $repairs} {
  set margin $::env(ECO_SWAP_MARGIN)
  lassign [slvt_cells] slvt_before cells sequential_before
  set swaps 0
  # Endpoints are kept by name and their paths found again after each swap, since a swap rebuilds the
  # cell's timing graph and leaves earlier path objects behind
  set ends [lmap path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1] {get_full_name [$path pin]}]
  foreach name $ends {
    while 1 {
      set current [lindex [find_timing_paths -to [find_pin $name] -path_delay max] 0]
      if {[get_property $current slack] >= $margin} {
        break
      }
      set chosen ""
      foreach stage [path_cells $current] {
        set db_inst [sta::sta_to_db_inst [lindex $stage 1]]
        if {$db_inst ne "NULL" && [set twin [vt_twin $db_inst]] ne ""} {
          set chosen [lindex $stage 1]
          break
        }
      }
      if {$chosen eq ""} {
        puts [format "eco: %s left at %.1f ps, with no cell to swap on its path" $name [get_property $current slack]]
        break
      }
      set old [[$db_inst getMaster] getName]
      replace_cell $chosen [lindex [get_lib_cells */$twin] 0]
      incr swaps
      if {$swaps > $::env(ECO_SWAP_LIMIT)} {
        error "eco: more than $::env(ECO_SWAP_LIMIT) Vt swaps"
      }
      set slack [get_property [lindex [find_timing_paths -to [find_pin $name] -path_delay max] 0] slack]
      puts [format "eco: %s %s to %s, %s at %.1f ps" [get_full_name $chosen] $old $twin $name $slack]
    }
  }
  lassign [slvt_cells] slvt cells sequential
  fact repair vt_swaps $swaps
  fact repair slvt_cells $slvt $cells $sequential
  if {100.0 * $slvt / $cells > $::env(ECO_SLVT_SHARE) || $sequential > $sequential_before} {
    error "eco: Vt swap took SLVT over $::env(ECO_SLVT_SHARE)% of the cells or onto sequential cells"
  }
}

# Compare setup with the baseline at its corner and mode: an endpoint must not fail, or fail worse, by
# more than 1 ps, which the port budgets' reference register may move
if {[dict exists $guarded step $corner] && [dict get $guarded step $corner] eq $mode} {
  set lost 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    set slack [get_property $path slack]
    set before [expr {[dict exists $guarded endpoint $name] ? [dict get $guarded endpoint $name] : $listed}]
    if {$slack < min(0.0, $before) - 1.0} {
      incr lost
      puts [format "eco: %s setup %.1f ps, %.1f ps before the round" $name $slack $before]
    }
  }
  fact repair setup_lost $lost
}

# Time the nets that the repairs added, which the extraction lacks, with the placement estimate, and split
# those over the slew limit. Timed with no wire, a repair buffer of r08c's round read clean and drove 72
# loads at 349 ps once routed.
if {"slew" in $repairs} {
  set added [unannotated_drivers]
  estimate_parasitics -placement
  read_spef $spef
  set nets {}
  foreach name $added {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL}} {
      lappend nets [get_full_name $net]
    }
  }
  puts "eco: [llength $nets] nets without extraction timed with the placement estimate"
  fact repair estimated_nets [llength $nets]
  fact repair estimated_slew_buffers [split_late_nets $nets]
  foreach cell [get_cells -quiet eco_slew*] {
    lappend nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  }
  set split [split_estimated_nets [lsort -unique $nets]]
  fact repair estimated_margin_buffers $split

  # Pad hold again, since a split unloads the driver and speeds up the loads that stay with it
  if {$split && "hold" in $repairs} {
    lassign [pad_hold_endpoints] padded left
    fact repair hold_delay_cells_after_split $padded
    fact repair hold_left_for_setup $left
  }
}

if {[llength $repairs]} {
  record after
}

# Write the worst paths and the database
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > [file rootname $::env(ECO_REPORT)].rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 \
  >> [file rootname $::env(ECO_REPORT)].rpt
write_db $::env(ECO_OUTPUT)
finish
