# ============================================================================
# handoff_netlist.tcl
# Links a hand-off netlist against the kit and SRAM views
# ============================================================================

foreach path $::env(LEF) {
  read_lef $path
}
foreach path $::env(LIBERTY) {
  read_liberty $path
}

puts "NETLIST_READ_BEGIN"
read_verilog $::env(NETLIST)
link_design demod
puts "NETLIST_READ_END"

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set instances 0
set physical 0
set macros 0
set timed 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]
      || [string match *__fill_* [$master getName]]} {
    incr physical
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {[llength $cell]} {
    incr timed
  }
}
# The supply ports, where the netlist has them, and the cell pins they reach
set supplies {}
foreach name $::env(SUPPLIES) {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend supplies "$name [llength [[$bterm getNet] getITerms]]"
  }
}
puts "instances $instances"
puts "macros $macros"
puts "fill and tap $physical"
puts "without liberty [expr {$instances - $timed}]"
puts "supply ports [llength $supplies] ([join $supplies {, }] pins)"
