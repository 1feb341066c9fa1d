# Clock tree traversal

# Output net of a clock cell, through buffers and clock gates
proc clock_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

# Arrivals at the register and SRAM clock pins below a net
proc sinks_below {net} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [clock_output $iterm]
      if {$output eq ""} {
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
          set arrival [iterm_arrival $iterm]
          if {$arrival ne ""} {
            lappend arrivals $arrival
          }
        }
      } elseif {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $arrivals
}

# Register and SRAM clock pins
proc clock_sinks {block} {
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend sinks [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      lappend sinks [$inst findITerm CLK]
    }
  }
  return $sinks
}
