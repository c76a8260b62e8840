# ============================================================================
# defect.tcl
# Placed layout with a far register, a flipped macro, a short chain
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# R0's clock net is the sample clock before the tree is built
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match u_ref_tracker.* [$inst getName]]} {
    set sample_clock [[$inst findITerm clk0] getNet]
  }
}
foreach iterm [$sample_clock getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [string match *df* [[[$iterm getInst] getMaster] getName]]} {
    set far [$iterm getInst]
    break
  }
}
$far setLocation [expr {[$die xMax] - 40000}] [expr {[$die yMax] - 40000}]
puts "defect: [$far getName] moved to the NE corner"

# P0, the lower left P macro, turned so that port 0 faces south
foreach inst [$block getInsts] {
  if {[string match u_phase_unit.* [$inst getName]] && [$inst isBlock]} {
    lappend phase_macros [$inst getName]
  }
}
set flipped [$block findInst [lindex [lsort -dictionary $phase_macros] 0]]
set corner [list [[$flipped getBBox] xMin] [[$flipped getBBox] yMin]]
$flipped setPlacementStatus PLACED
$flipped setOrient R0
$flipped setLocation {*}$corner
puts "defect: [$flipped getName] turned to R0"

# Chain 7 cut short at its head, the ring side's busy synchronizer
foreach inst [$block getInsts] {
  if {[string match {u_ring_node.u_busy_sync.stage1*} [$inst getName]]} {
    set first_stage $inst
  }
}
set gate_net [[$block findBTerm "scan_out\[7\]"] getNet]
while {1} {
  set gate ""
  foreach iterm [$gate_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set gate [$iterm getInst]
    }
  }
  if {[$gate findITerm A] ne "NULL" && [$gate findITerm B] eq "NULL"} {
    set gate_net [[$gate findITerm A] getNet]
    continue
  }
  break
}
set tail_pin [$gate findITerm B]
$tail_pin disconnect
$tail_pin connect [[$first_stage findITerm Q] getNet]
puts "defect: chain 7 ends on [$first_stage getName]"
