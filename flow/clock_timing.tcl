# Clock arrivals with the built tree

# Read the functional constraints with the built tree
proc read_tree_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(IPE_SDC)
  # Time the free scan_en from the mean clock arrival, as every other port, or its hold at
  # each SE pin is judged against an ideal edge and repair pads the whole net
  if {[info exists ::env(IPE_SCAN_EN_FREE)]} {
    set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
  }
  estimate_parasitics -placement
}

# Mean clock arrival over the flops of one clock, in ps
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 931 "no clocked flop on $clock"
  }
  return [expr {$total / $count}]
}

# Arrival at one pin, in ps
proc iterm_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
