# Trial ECO of the kit update

source [file join [file dirname [info script]] lib.tcl]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extraction"}]
set selftest [expr {[info exists ::env(SELFTEST)] && $::env(SELFTEST)}]

proc fail {message} {
  puts "trial_eco: FAIL, $message"
  exit 1
}

proc missing_files {paths} {
  set problems {}
  foreach path $paths {
    if {![file isfile $path]} {
      lappend problems "missing $path"
    }
  }
  return $problems
}

# Instances whose cell the kit update bans, except the class that needs a logic change
proc banned_problems {banned} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $banned $cell] && [lindex [dict get $banned $cell] 0] ne "four_input_aoi_oai"} {
      lappend problems "[plain_name $inst] is still $cell"
    }
  }
  return $problems
}

# Swap each banned instance to its replacement, as counts per class and per cell
proc swap_banned {banned} {
  set counts [dict create slvt_sequential 0 weakest_buffer_inverter 0 four_input_aoi_oai 0]
  set swaps [dict create]
  set wider 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![dict exists $banned $cell]} {
      continue
    }
    lassign [dict get $banned $cell] kind replacement
    dict incr counts $kind
    dict incr swaps "$cell $replacement"
    if {$kind eq "four_input_aoi_oai"} {
      continue
    }
    set new [[ord::get_db] findMaster $replacement]
    if {$new eq "NULL"} {
      fail "no LEF master for $replacement"
    }
    if {[$new getWidth] != [$master getWidth]} {
      incr wider
    }
    if {![$inst swapMaster $new]} {
      fail "swapMaster of [plain_name $inst] to $replacement failed"
    }
  }
  return [dict create counts $counts swaps $swaps wider $wider]
}

# Output pins of the SRAM macros under a hierarchy prefix
proc window_pins {prefix} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$prefix*" [plain_name $inst]]} {
      lappend pins {*}[get_pins -of_objects [get_cells [plain_name $inst]] -filter "direction == output"]
    }
  }
  return $pins
}

proc window_problems {pins} {
  if {![llength $pins]} {
    return [list "no SRAM output pins found under u_win"]
  }
  foreach corner {platform update} {
    if {![llength [find_timing_paths -corner $corner -through $pins -path_delay max]]} {
      return [list "no timed path through the u_win SRAM outputs at the $corner corner"]
    }
  }
  return {}
}

proc window_slack {corner pins} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -through $pins -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst and total negative slack of each clock, as {clock side} -> {worst total}
proc clock_slack {corner} {
  set result [dict create]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach side {max min} {
      set paths [find_timing_paths -corner $corner -path_group $name -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        fail "no $side path for clock $name at the $corner corner"
      }
      set worst [get_property [lindex $paths 0] slack]
      set total 0.0
      foreach path [find_timing_paths -corner $corner -path_group $name -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
      }
      dict set result [list $name $side] [list $worst $total]
    }
  }
  return $result
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Check the environment and the inputs
foreach name {ODB SDC KIT REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {$parasitics ni {extraction placement}} {
  fail "PARASITICS must be extraction or placement, not $parasitics"
}
set kit $::env(KIT)
set report $::env(REPORT)
set srams [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib]
set platform_libs {}
set kit_libs {}
foreach vt {LVT RVT SLVT} {
  lappend platform_libs {*}[lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]]
  lappend kit_libs {*}[lsort [glob -nocomplain $kit/lib/asap7sc7p5t_*_${vt}_SS_nldm_2*]]
}
set inputs [list $::env(ODB) $::env(SDC) $kit/manifest.json $kit/banned_cells.txt $kit/setRC.tcl $kit/rcx_patterns.rules \
  $platform/setRC.tcl $platform/rcx_patterns.rules {*}$srams]
foreach lib $platform_libs {
  lappend inputs $kit/lib/[file tail $lib]
}
puts "trial_eco: [file tail $::env(ODB)] with [file tail $::env(SDC)], kit $kit, parasitics by $parasitics"
if {[report_check "input files" [missing_files $inputs]]} {
  exit 1
}
if {[llength $platform_libs] != 15 || [llength $kit_libs] != 15} {
  fail "expected 15 SS libraries in the platform and in the kit, found [llength $platform_libs] and [llength $kit_libs]"
}

# Read the banned cells of the kit update
set banned [dict create]
foreach line [split [read_text $kit/banned_cells.txt] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {slvt_sequential weakest_buffer_inverter four_input_aoi_oai}} {
    fail "unparsed line in banned_cells.txt: $line"
  }
  dict set banned [lindex $line 1] [list [lindex $line 0] [lindex $line 2]]
}
if {![dict size $banned]} {
  fail "banned_cells.txt lists no cells"
}

# Load the design with one corner for each kit
# The derived libraries keep the kit's library names, so OpenSTA warns STA-1140 for each;
# every corner still keeps its own.
read_db $::env(ODB)
define_corners platform update
foreach lib [concat $platform_libs $srams] {
  read_liberty -corner platform $lib
}
foreach lib [concat $kit_libs $srams] {
  read_liberty -corner update $lib
}
set block [ord::get_db_block]

# Corrupt the design and the inputs once and expect each check to fail
if {$selftest} {
  puts "trial_eco selftest"
  set failures [expect_failure "input files" [missing_files [list $::env(ODB).missing $kit/lib/none.lib]]]
  swap_banned $banned
  if {[report_check "banned cells after the swap" [banned_problems $banned]]} {
    fail "the swap itself left banned cells"
  }
  set reverse [dict create]
  dict for {cell entry} $banned {
    lassign $entry kind replacement
    if {$kind ne "four_input_aoi_oai"} {
      dict set reverse $replacement [list $kind $cell]
    }
  }
  set turned [dict create]
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $reverse $cell] || [dict exists $turned [lindex [dict get $reverse $cell] 0]]} {
      continue
    }
    lassign [dict get $reverse $cell] kind bad
    dict set turned $kind $inst
    $inst swapMaster [[ord::get_db] findMaster $bad]
    puts "  $kind: [plain_name $inst] turned into $bad"
  }
  if {![dict size $turned]} {
    fail "selftest found no instance to turn into a banned cell"
  }
  incr failures [expect_failure "banned cells after the swap" [banned_problems $banned]]
  incr failures [expect_failure "window read path" [window_problems [window_pins u_nowhere/]]]
  if {$failures} {
    puts "trial_eco selftest: FAIL, $failures checks passed a bad input"
    exit 1
  }
  puts "trial_eco selftest: PASS, every check fails on its bad input"
  exit 0
}

# Extract with the platform's rules, or estimate from placement
# Extraction goes through SPEF so that each corner keeps its own parasitics.
# A placed design has no clock tree yet, so the estimate keeps the clocks ideal.
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : [file dirname $report]}]
file mkdir $spef_dir
set spef_base $spef_dir/trial_eco
if {$parasitics eq "extraction"} {
  set ::clock_tree_built 1
  puts "trial_eco: extraction with the platform's rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef ${spef_base}_platform.spef
  read_spef -corner platform ${spef_base}_platform.spef
} else {
  set ::clock_tree_built 0
  puts "trial_eco: placement estimate with the platform's RC"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $::env(SDC)

# Time the design as it stands in the platform's kit
puts "trial_eco: timing at the platform corner"
set before [clock_slack platform]
set pins [window_pins u_win/]
if {[report_check "window read path" [window_problems $pins]]} {
  exit 1
}
set window_before [window_slack platform $pins]
sta::redirect_string_begin
report_checks -corner platform -through $pins -path_delay max -format full_clock_expanded -digits 1
set window_path_before [sta::redirect_string_end]

# Swap every banned cell that has a legal equivalent of the same pins
set result [swap_banned $banned]
set counts [dict get $result counts]
set swaps [dict get $result swaps]
set wider [dict get $result wider]
puts "trial_eco: swapped [dict get $counts slvt_sequential] SLVT sequential cells to LVT"
puts "trial_eco: swapped [dict get $counts weakest_buffer_inverter] weakest buffers and inverters to the next drive,\
  $wider of them one site wider"
puts "trial_eco: [dict get $counts four_input_aoi_oai] four-input AOI and OAI cells left in place, they need a logic change"
if {[report_check "banned cells after the swap" [banned_problems $banned]]} {
  exit 1
}

# Extract again with the derived rules, or estimate with the derived RC
if {$parasitics eq "extraction"} {
  puts "trial_eco: extraction with the derived rules"
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef ${spef_base}_update.spef
  read_spef -corner update ${spef_base}_update.spef
} else {
  puts "trial_eco: placement estimate with the derived RC"
  foreach command [split [read_text $kit/setRC.tcl] \n] {
    if {[regexp {^set_(layer|wire)_rc } $command]} {
      {*}$command -corner update
    }
  }
  estimate_parasitics -placement
}

# Time the swapped design in both kits
puts "trial_eco: timing at both corners after the swap"
set swapped [clock_slack platform]
set after [clock_slack update]
if {[report_check "window read path" [window_problems $pins]]} {
  exit 1
}
set window_swapped [window_slack platform $pins]
set window_after [window_slack update $pins]

# Write the report
set lines {}
lappend lines "Trial ECO of the kit update"
lappend lines ""
lappend lines "Design       [file normalize $::env(ODB)] (not written back)"
lappend lines "Constraints  [file normalize $::env(SDC)]"
lappend lines "Kit update   [file normalize $kit]"
lappend lines "Parasitics   [expr {$parasitics eq "extraction" ? "OpenRCX, platform rules, then derived rules" : "placement estimate, platform RC, then derived RC"}]"
lappend lines "Libraries    SS, LVT RVT SLVT, with fakeram_256x64 and fakeram7_128x64"
lappend lines ""
lappend lines "Banned instances"
lappend lines [format "  %-24s %9s  %s" "Class" "Instances" "Action"]
lappend lines [format "  %-24s %9d  %s" "SLVT sequential" [dict get $counts slvt_sequential] "swapped to the LVT cell"]
lappend lines [format "  %-24s %9d  %s" "Weakest buffer, inverter" [dict get $counts weakest_buffer_inverter] "swapped to the next drive ($wider one site wider)"]
lappend lines [format "  %-24s %9d  %s" "Four-input AOI, OAI" [dict get $counts four_input_aoi_oai] "left in place, need a logic change"]
foreach key [lsort [dict keys $swaps]] {
  lassign $key cell replacement
  set action [expr {$replacement eq "-" ? "left" : "-> $replacement"}]
  lappend lines [format "    %-28s %6d  %s" $cell [dict get $swaps $key] $action]
}
lappend lines ""
lappend lines "Slack at SS in ps, with the change from the platform kit to the update (negative is a loss)"
lappend lines "  platform: platform kit, cells as in the database"
lappend lines "  swapped:  platform kit, banned cells swapped"
lappend lines "  update:   update kit, banned cells swapped"
lappend lines [format "  %-10s %-5s %19s %19s %19s %19s" "" "" "Platform" "Swapped" "Update" "Change"]
lappend lines [format "  %-10s %-5s %9s %9s %9s %9s %9s %9s %9s %9s" Clock Check WNS TNS WNS TNS WNS TNS WNS TNS]
dict for {key value} $before {
  lassign $key clock side
  lassign $value worst total
  lassign [dict get $swapped $key] worst_swapped total_swapped
  lassign [dict get $after $key] worst_after total_after
  lappend lines [format "  %-10s %-5s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $worst_swapped $total_swapped $worst_after $total_after \
    [expr {$worst_after - $worst}] [expr {$total_after - $total}]]
}
lappend lines ""
lappend lines "Window read path, worst setup slack in ps through the [llength $pins] output pins of the u_win SRAM macros"
lappend lines [format "  %9s %9s %9s %9s" Platform Swapped Update Change]
lappend lines [format "  %9.1f %9.1f %9.1f %9.1f" $window_before $window_swapped $window_after [expr {$window_after - $window_before}]]
lappend lines ""
lappend lines "Window read path in the platform kit, cells as in the database"
lappend lines $window_path_before
lappend lines "Window read path in the update kit, banned cells swapped"
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
report_checks -corner update -through $pins -path_delay max -format full_clock_expanded -digits 1 >> $report
puts [join [lrange $lines 0 [expr {[lsearch -exact $lines "Window read path in the platform kit, cells as in the database"] - 1}]] \n]
puts "trial_eco: PASS, report in $report"
