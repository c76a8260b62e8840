# ============================================================================
# sdc_check.tcl
# Reads one SDC on the synthesized netlist
# ============================================================================

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach view $::env(MACRO_LIBS) {
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design demod

# The read must print nothing, and check_setup is kept for the record
puts "SDC_READ_BEGIN"
read_sdc $::env(SDC)
puts "SDC_READ_END"
check_setup -verbose
