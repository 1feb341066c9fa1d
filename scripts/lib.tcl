# Shared setup for the flow checks

# Read the database and one corner's Liberty views (SS, TT or FF)
proc load_corner {odb corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_db $odb
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
}

# Parasitics of the session: the SPEF when one is given, else an estimate from the global routes
# (GLOBAL_ROUTE=1, a database saved after global routing) or from the placement
proc read_parasitics {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    return
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[info exists ::env(GLOBAL_ROUTE)]} {
    if {![grt::have_routes]} {
      utl::error FLW 961 "no global routes in the database"
    }
    estimate_parasitics -global_routing
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

proc load_slow_corner {odb} {
  load_corner $odb SS
}

# Instance name without the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Report one check and count its problems
proc report_check {name problems} {
  if {[llength $problems] == 0} {
    puts "  PASS $name"
    return 0
  }
  puts "  FAIL $name"
  foreach problem [lrange $problems 0 9] {
    puts "       $problem"
  }
  if {[llength $problems] > 10} {
    puts "       ... [expr {[llength $problems] - 10}] more"
  }
  return 1
}

# Expect a check to fail on a corrupted input
proc expect_failure {name problems} {
  if {[llength $problems] == 0} {
    puts "  SELFTEST FAIL $name passed a bad input"
    return 1
  }
  puts "  SELFTEST PASS $name fails on a bad input: [lindex $problems 0]"
  return 0
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}
