# ============================================================================
# defect.tcl
# Clock tree with a cut macro clock and a slow port leaf
# ============================================================================

set block [ord::get_db_block]

# Port 0 clock of the first gauge memory taken off its tree net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_gauge_diff.* [$inst getName]]} {
    lappend gauge_macros [$inst getName]
  }
}
set cut [[$block findInst [lindex [lsort -dictionary $gauge_macros] 0]] findITerm clk0]
$cut disconnect
puts "defect: [[$cut getInst] getName]/clk0 disconnected"

# The leaf buffer in front of the converter port registers made a delay cell
foreach inst [$block getInsts] {
  if {[string match u_input_stage.port_valid* [$inst getName]]} {
    set port_net [[$inst findITerm CLK] getNet]
  }
}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set leaf [$iterm getInst]
  }
}
if {[$leaf findITerm A] eq "NULL" || [$leaf findITerm X] eq "NULL"} {
  error "the port registers hang on [$leaf getName], not on a buffer"
}
$leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
puts "defect: [$leaf getName] swapped for a delay cell"

# The new cell's pins miss the routed wires, which breaks the extraction, so
# its two nets lose their wires
foreach pin {A X} {
  set wire [[[$leaf findITerm $pin] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
