# Kit update replacements

# Stop the session on a replacement that cannot be made
proc kit_eco_fail {message} {
  puts "kit_eco: FAIL, $message"
  exit 1
}

# The round may source this file inside a procedure, so the names shared with procedures are global
global kit_eco_banned kit_eco_structures kit_eco_insts kit_eco_nets

if {![info exists ::env(KIT)]} {
  kit_eco_fail "KIT is not set"
}

# Read the banned cells of the kit update
set kit_eco_banned [dict create]
set stream [open $::env(KIT)/banned_cells.txt]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {slvt_sequential weakest_buffer_inverter four_input_aoi_oai}} {
    kit_eco_fail "unparsed line in banned_cells.txt: $line"
  }
  dict set kit_eco_banned [lindex $line 1] [list [lindex $line 0] [lindex $line 2]]
}
close $stream
if {![dict size $kit_eco_banned]} {
  kit_eco_fail "banned_cells.txt lists no cells"
}

# Extract a routed database with the derived rules, in a session of its own
# One Liberty file is read for the units of setRC.tcl, whose via resistances the extraction takes.
if {[info exists ::env(KIT_ECO_STEP)] && $::env(KIT_ECO_STEP) eq "extract"} {
  read_liberty [lindex [lsort [glob $::env(KIT)/lib/asap7sc7p5t_INVBUF_RVT_SS_*]] 0]
  read_db $::env(KIT_ECO_INPUT)
  source $::env(KIT)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
  write_spef $::env(KIT_ECO_SPEF)
  puts "kit_eco: [file tail $::env(KIT_ECO_INPUT)] extracted with the derived rules into $::env(KIT_ECO_SPEF)"
  exit 0
}

# Decompositions into a helper gate and an output gate, as
# {helper family} {helper pins from old pins} {output family} {output pins from old pins or "helper"}.
# The helper is one stage more, so the alternative whose helper inputs arrive first is taken.
set kit_eco_structures [dict create \
  AOI22 {
    {AND2 {A B1 B B2} AOI21 {A1 A1 A2 A2 B helper}}
    {AND2 {A A1 B A2} AOI21 {A1 B1 A2 B2 B helper}}} \
  AOI211 {
    {OR2 {A B B C} AOI21 {A1 A1 A2 A2 B helper}}
    {AND2 {A A1 B A2} NOR3 {A B B C C helper}}} \
  AOI31 {
    {AND2 {A A2 B A3} AOI21 {A1 helper A2 A1 B B}}
    {AND2 {A A1 B A3} AOI21 {A1 helper A2 A2 B B}}
    {AND2 {A A1 B A2} AOI21 {A1 helper A2 A3 B B}}} \
  OAI22 {
    {OR2 {A B1 B B2} OAI21 {A1 A1 A2 A2 B helper}}
    {OR2 {A A1 B A2} OAI21 {A1 B1 A2 B2 B helper}}} \
  OAI211 {
    {AND2 {A B B C} OAI21 {A1 A1 A2 A2 B helper}}
    {OR2 {A A1 B A2} NAND3 {A B B C C helper}}} \
  OAI31 {
    {OR2 {A A2 B A3} OAI21 {A1 helper A2 A1 B B}}
    {OR2 {A A1 B A3} OAI21 {A1 helper A2 A2 B B}}
    {OR2 {A A1 B A2} OAI21 {A1 helper A2 A3 B B}}} \
  A2O1A1I {
    {AND2 {A A1 B A2} OAI21 {A1 helper A2 B B C}}} \
  O2A1O1I {
    {OR2 {A A1 B A2} AOI21 {A1 helper A2 B B C}}}]

# Check the decompositions against the Liberty functions, in a session of its own
# The old cells' functions come from the platform's Liberty, since the derived one has dropped them.
if {[info exists ::env(KIT_ECO_STEP)] && $::env(KIT_ECO_STEP) eq "structures"} {
  # Y function of every cell in the files
  proc kit_eco_functions {files} {
    set functions [dict create]
    foreach path $files {
      set stream [open $path]
      if {[string match *.gz $path]} {
        zlib push gunzip $stream
      }
      set text [read $stream]
      close $stream
      set headers [regexp -all -inline -indices {\mcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
      set count [expr {[llength $headers] / 2}]
      for {set index 0} {$index < $count} {incr index} {
        set first [lindex $headers [expr {2 * $index}] 0]
        set last [expr {$index + 1 < $count ? [lindex $headers [expr {2 * $index + 2}] 0] : [string length $text]}]
        set name [string range $text {*}[lindex $headers [expr {2 * $index + 1}]]]
        set body [string range $text $first $last]
        if {[regexp {\mpin\s*\(\s*"?Y"?\s*\)\s*\{[^\}]*?\mfunction\s*:\s*"([^"]*)"} $body -> function]} {
          dict set functions $name $function
        }
      }
    }
    return $functions
  }

  # Liberty function as a Tcl expression over the dict 'values', and its inputs
  proc kit_eco_expression {function} {
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    if {[regexp {[^A-Za-z0-9_!*+&|^() ]} $function]} {
      kit_eco_fail "unparsed Liberty function: $function"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]} expression
    return [list [string map {* && + || & && | ||} $expression] $inputs]
  }

  proc kit_eco_evaluate {expression values} {
    return [expr $expression]
  }

  # Problems of one structure for an old cell and a pair of new cells, by exhaustive truth table
  proc kit_eco_structure_problems {structure old helper output functions} {
    lassign $structure helper_family helper_pins output_family output_pins
    lassign [kit_eco_expression [dict get $functions $old]] old_expression old_inputs
    lassign [kit_eco_expression [dict get $functions $helper]] helper_expression helper_inputs
    lassign [kit_eco_expression [dict get $functions $output]] output_expression output_inputs
    set label "$old as $helper + $output"
    if {[lsort [dict keys $helper_pins]] ne $helper_inputs} {
      return [list "$label: helper pins [lsort [dict keys $helper_pins]], the cell has $helper_inputs"]
    }
    if {[lsort [dict keys $output_pins]] ne $output_inputs} {
      return [list "$label: output pins [lsort [dict keys $output_pins]], the cell has $output_inputs"]
    }
    foreach source [concat [dict values $helper_pins] [dict values $output_pins]] {
      if {$source ne "helper" && $source ni $old_inputs} {
        return [list "$label: $source is no input of $old"]
      }
    }
    set width [llength $old_inputs]
    for {set row 0} {$row < (1 << $width)} {incr row} {
      set values [dict create]
      foreach pin $old_inputs bit [split [format %0${width}b $row] {}] {
        dict set values $pin $bit
      }
      set helper_values [dict create]
      dict for {pin source} $helper_pins {
        dict set helper_values $pin [dict get $values $source]
      }
      set helper_value [kit_eco_evaluate $helper_expression $helper_values]
      set output_values [dict create]
      dict for {pin source} $output_pins {
        dict set output_values $pin [expr {$source eq "helper" ? $helper_value : [dict get $values $source]}]
      }
      set expected [kit_eco_evaluate $old_expression $values]
      set found [kit_eco_evaluate $output_expression $output_values]
      if {$expected != $found} {
        return [list "$label: Y is $found for {$values}, the old cell gives $expected"]
      }
    }
    return {}
  }

  # Problems of every structure against every banned four-input cell and the new cells of its Vt
  proc kit_eco_table_problems {structures banned functions} {
    set problems {}
    set checked 0
    dict for {cell entry} $banned {
      if {[lindex $entry 0] ne "four_input_aoi_oai"} {
        continue
      }
      if {![regexp {^([A-Z0-9]+?)x[0-9p]+_ASAP7_75t_(L|R|SL)$} $cell -> family vt]} {
        lappend problems "$cell: unparsed cell name"
        continue
      }
      if {![dict exists $structures $family]} {
        lappend problems "$cell: no decomposition for $family"
        continue
      }
      if {![dict exists $functions $cell]} {
        lappend problems "$cell: no function in the platform's Liberty"
        continue
      }
      foreach structure [dict get $structures $family] {
        set pairs 0
        foreach helper [dict keys $functions "[lindex $structure 0]x*_ASAP7_75t_$vt"] {
          foreach output [dict keys $functions "[lindex $structure 2]x*_ASAP7_75t_$vt"] {
            if {[dict exists $banned $helper] || [dict exists $banned $output]} {
              continue
            }
            lappend problems {*}[kit_eco_structure_problems $structure $cell $helper $output $functions]
            incr pairs
            incr checked
          }
        }
        if {!$pairs} {
          lappend problems "$cell: no [lindex $structure 0] or [lindex $structure 2] cell at Vt $vt in the derived Liberty"
        }
      }
    }
    puts "kit_eco: $checked decompositions evaluated"
    return $problems
  }

  source [file join [file dirname [info script]] .. scripts lib.tcl]
  set stream [open $::env(KIT)/manifest.json]
  set manifest [read $stream]
  close $stream
  if {![regexp {"platform":\s*"([^"]+)"} $manifest -> platform]} {
    kit_eco_fail "manifest.json names no platform"
  }

  # Read the functions of one corner, which every corner shares
  set functions [kit_eco_functions [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA}_*VT_TT_nldm_*.lib*]]
  set functions [dict merge $functions [kit_eco_functions [glob $::env(KIT)/lib/asap7sc7p5t_{AO,OA,SIMPLE}_*VT_TT_nldm_*.lib*]]]
  puts "kit_eco: [dict size $functions] Liberty functions from $platform and $::env(KIT)"

  if {[info exists ::env(SELFTEST)] && $::env(SELFTEST)} {
    puts "kit_eco structures selftest"
    set failures 0

    # Check that the table itself passes
    if {[llength [kit_eco_table_problems $kit_eco_structures $kit_eco_banned $functions]]} {
      puts "  SELFTEST FAIL the decompositions fail unchanged"
      incr failures
    }

    # Give the first AOI22 alternative an OAI21 as its output gate
    set wrong [lreplace [dict get $kit_eco_structures AOI22] 0 0 \
      [lreplace [lindex [dict get $kit_eco_structures AOI22] 0] 2 2 OAI21]]
    incr failures [expect_failure "wrong output gate" \
      [kit_eco_table_problems [dict replace $kit_eco_structures AOI22 $wrong] $kit_eco_banned $functions]]

    # Swap two inputs of different groups in the first OAI31 alternative
    set wrong [lreplace [dict get $kit_eco_structures OAI31] 0 0 \
      {OR2 {A A2 B B} OAI21 {A1 helper A2 A1 B A3}}]
    incr failures [expect_failure "swapped inputs" \
      [kit_eco_table_problems [dict replace $kit_eco_structures OAI31 $wrong] $kit_eco_banned $functions]]

    # Leave one helper input unconnected
    set wrong [lreplace [dict get $kit_eco_structures AOI211] 0 0 {OR2 {A B} AOI21 {A1 A1 A2 A2 B helper}}]
    incr failures [expect_failure "unconnected input" \
      [kit_eco_table_problems [dict replace $kit_eco_structures AOI211 $wrong] $kit_eco_banned $functions]]

    # Drop the decomposition of one family
    incr failures [expect_failure "missing family" \
      [kit_eco_table_problems [dict remove $kit_eco_structures O2A1O1I] $kit_eco_banned $functions]]

    if {$failures} {
      puts "kit_eco structures selftest: FAIL, $failures checks passed a bad input"
      exit 1
    }
    puts "kit_eco structures selftest: PASS, every check fails on its bad input"
    exit 0
  }

  set failures [report_check "decompositions keep the function" \
    [kit_eco_table_problems $kit_eco_structures $kit_eco_banned $functions]]
  exit [expr {$failures ? 1 : 0}]
}


if {![info exists ::env(DONT_USE_CELLS)]} {
  kit_eco_fail "DONT_USE_CELLS is not set"
}
set kit_eco_block [ord::get_db_block]

proc kit_eco_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Smallest drive of a family at one Vt that the kit keeps and the flow may use
proc kit_eco_master {family vt} {
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![regexp "^${family}x(\\d+)(?:p(\\d+))?_ASAP7_75t_${vt}\$" $name -> whole fraction]} {
        continue
      }
      if {[dict exists $::kit_eco_banned $name]} {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && [sta::find_liberty_cell $name] ne ""} {
        lappend found [list "$whole.[expr {$fraction eq "" ? 0 : $fraction}]" $master]
      }
    }
  }
  if {![llength $found]} {
    kit_eco_fail "no usable $family cell at Vt $vt"
  }
  return [lindex [lsort -real -index 0 $found] 0 1]
}

# Latest arrival at an input pin, in the corner loaded
proc kit_eco_arrival {inst pin} {
  set latest -1e30
  set sta_pin [get_pins -quiet "[kit_eco_name $inst]/$pin"]
  if {[llength $sta_pin] != 1} {
    kit_eco_fail "no timing pin [kit_eco_name $inst]/$pin"
  }
  foreach edge {rise fall} {
    set arrival [get_property $sta_pin arrival_max_$edge]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Replace one four-input instance by a helper gate and an output gate of the same Vt
proc kit_eco_decompose {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+_ASAP7_75t_(L|R|SL)$} $cell -> family vt]
      || ![dict exists $::kit_eco_structures $family]} {
    kit_eco_fail "no decomposition for $cell ([kit_eco_name $inst])"
  }

  # Record the signal nets and the arrival at each input
  set nets [dict create]
  set arrivals [dict create]
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$term getMTerm] getName]
    if {[$term getNet] eq "NULL"} {
      kit_eco_fail "[kit_eco_name $inst]/$pin is unconnected"
    }
    dict set nets $pin [$term getNet]
    if {[$term isInputSignal]} {
      dict set arrivals $pin [kit_eco_arrival $inst $pin]
    }
  }

  # Send the earliest inputs through the helper gate
  set best ""
  foreach structure [dict get $::kit_eco_structures $family] {
    set latest -1e30
    foreach {helper_pin old_pin} [lindex $structure 1] {
      set latest [expr {max($latest, [dict get $arrivals $old_pin])}]
    }
    if {$best eq "" || $latest < $best_latest} {
      set best $structure
      set best_latest $latest
    }
  }
  lassign $best helper_family helper_pins output_family output_pins

  # Build the helper and its net beside the old instance
  set helper_master [kit_eco_master $helper_family $vt]
  set output_master [kit_eco_master $output_family $vt]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set helper_name "${name}_kit"
  if {[$block findInst $helper_name] ne "NULL" || [$block findNet ${helper_name}_out] ne "NULL"} {
    kit_eco_fail "$helper_name exists already"
  }
  set helper_net [odb::dbNet_create $block ${helper_name}_out]
  set helper [odb::dbInst_create $block $helper_master $helper_name]
  foreach {helper_pin old_pin} $helper_pins {
    [$helper findITerm $helper_pin] connect [dict get $nets $old_pin]
  }
  [$helper findITerm Y] connect $helper_net

  # Put the output gate in the old instance's place and under its name
  odb::dbInst_destroy $inst
  set output [odb::dbInst_create $block $output_master $name]
  foreach {output_pin source} $output_pins {
    [$output findITerm $output_pin] connect [expr {$source eq "helper" ? $helper_net : [dict get $nets $source]}]
  }
  [$output findITerm Y] connect [dict get $nets Y]
  foreach new [list $helper $output] {
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
  }
  lappend ::kit_eco_insts $helper $output
  lappend ::kit_eco_nets $helper_net {*}[dict values $nets]
  return "$cell -> [$helper_master getName] + [$output_master getName]"
}

# Collect the banned instances by class
set kit_eco_found [dict create slvt_sequential {} weakest_buffer_inverter {} four_input_aoi_oai {}]
foreach inst [$kit_eco_block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $kit_eco_banned $cell]} {
    dict lappend kit_eco_found [lindex [dict get $kit_eco_banned $cell] 0] $inst
  }
}
set kit_eco_insts {}
set kit_eco_nets {}
set kit_eco_changes [dict create]

# Swap SLVT sequential cells and the weakest buffers and inverters to their replacement
# The instance is built again under its own name, since swapMaster crashes in OpenSTA's
# callback when the derived Liberty has no model of the old cell.
foreach kind {slvt_sequential weakest_buffer_inverter} {
  foreach inst [dict get $kit_eco_found $kind] {
    set cell [[$inst getMaster] getName]
    set replacement [lindex [dict get $kit_eco_banned $cell] 1]
    set master [[ord::get_db] findMaster $replacement]
    if {$master eq "NULL"} {
      kit_eco_fail "no LEF master for $replacement"
    }
    set name [$inst getName]
    set place [list [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]
    set nets [dict create]
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        dict set nets [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $kit_eco_block $master $name]
    dict for {pin net} $nets {
      set term [$inst findITerm $pin]
      if {$term eq "NULL"} {
        kit_eco_fail "$replacement has no pin $pin"
      }
      $term connect $net
    }
    lassign $place orient x y status
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    lappend kit_eco_insts $inst
    lappend kit_eco_nets {*}[dict values $nets]
    dict incr kit_eco_changes "$cell -> $replacement"
  }
}

# Decompose the four-input AOI and OAI cells, which need the design timed
# The round sources this file before it reads any constraints, so the functional SDC is read here
# with a placement estimate of the derived RC. The round reads its SDC again, as the flow does after the tree.
if {[llength [dict get $kit_eco_found four_input_aoi_oai]]} {
  if {![llength [all_clocks]]} {
    if {![info exists ::env(KIT_ECO_SDC)]} {
      kit_eco_fail "four-input cells need KIT_ECO_SDC for the timing of their inputs"
    }
    source $::env(KIT)/setRC.tcl
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(KIT_ECO_SDC)
    set_propagated_clock [all_clocks]
  }

  # Build the timing graph first, since a pin property read before it crashes OpenSTA
  sta::worst_slack_cmd max
}
foreach inst [dict get $kit_eco_found four_input_aoi_oai] {
  dict incr kit_eco_changes [kit_eco_decompose $inst]
}

# Report the replacements
foreach kind {slvt_sequential weakest_buffer_inverter four_input_aoi_oai} {
  puts [format "kit_eco: %-24s %6d instances replaced" $kind [llength [dict get $kit_eco_found $kind]]]
}
foreach change [lsort [dict keys $kit_eco_changes]] {
  puts [format "kit_eco:   %-60s %6d" $change [dict get $kit_eco_changes $change]]
}
set kit_eco_nets [lsort -unique $kit_eco_nets]
puts "kit_eco: [llength $kit_eco_insts] instances and [llength $kit_eco_nets] nets changed"
