# ============================================================================
# clocks.tcl
# Clock definitions and uncertainty for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Converter and test clocks
# ----------------------------------------------------------------------------

# The functional clocks are defined in every mode. Outside their own mode they
# clock only their leg of the clock mux, because case analysis stops them at
# the leg's output gate.
create_clock -name clk_hr   -period 11.111 [get_ports clk_hr]
create_clock -name clk_lr   -period 16.000 [get_ports clk_lr]

if {$mode eq "shift"} {
  create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
}

# ----------------------------------------------------------------------------
# Stream and ring clocks
# ----------------------------------------------------------------------------

create_clock -name clk_sys  -period 13.333 [get_ports clk_sys]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

# Setup margin is 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup 0.334 [get_clocks clk_hr]
set_clock_uncertainty -setup 0.480 [get_clocks clk_lr]
set_clock_uncertainty -setup 0.400 [get_clocks clk_sys]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]

if {$mode eq "shift"} {
  set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
}

set_clock_uncertainty -hold 0.050 [all_clocks]

# ----------------------------------------------------------------------------
# Built tree
# ----------------------------------------------------------------------------

# The layout flow sets clock_tree_built once the tree exists and reads these
# constraints again. Clocks are then propagated, and the port budgets count
# from the mean clock arrival at the registers.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
