# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the shift enable net
set scan_en_pin [$block findBTerm scan_en]
set scan_en [$scan_en_pin getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_pin connect $scan_en
}

# Replace every plain flop by its scan twin of the same drive and Vt, under the same name.
# The scan flop has two more pins, which odb's swapMaster refuses, so the flop is rebuilt.
# The synchronizer flops are DFFASRHQN, which match no pattern here, so they stay as they are.
# Until the chains are stitched, each SI pin takes its own flop's output.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master [$inst getMaster]
  regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix
  set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for [$master getName] at [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  if {[dict get $nets QN] ne "NULL"} {
    [$flop findITerm SI] connect [dict get $nets QN]
  }
}
puts "scan_swap: [llength $flops] flops replaced by scan flops"
