# ============================================================================
# write_netlist.tcl
# Verilog netlist from a layout database
# ============================================================================

read_db $::env(OWN_LAYOUT)
write_verilog $::env(OWN_NETLIST)
