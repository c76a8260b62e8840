# ============================================================================
# demod_shift.sdc
# Timing constraints, scan shift on scan_clk
# ============================================================================

set constraints_dir [file dirname [info script]]
set mode            shift
set sample_clock    scan_clk

source $constraints_dir/clocks.tcl

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Test leg of the clock mux open
set_case_analysis 1 [get_ports scan_mode]
# Chains shift on every clock
set_case_analysis 1 [get_ports scan_en]
# scan_mode holds both functional legs in reset, which case analysis cannot
# follow through their flops and latches, so each leg gate is set off here
set_case_analysis 0 [get_pins u_clock_mux.u_hr_leg.u_gate/B]
# Second functional leg held off likewise
set_case_analysis 0 [get_pins u_clock_mux.u_lr_leg.u_gate/B]
# The timer builds its clock network through constants, so the clock arcs of
# both leg gates are cut as well, to keep clk_hr and clk_lr off the sample
# registers
set_disable_timing -from A -to Y [get_cells u_clock_mux.u_hr_leg.u_gate]
# Same cut on the lr leg gate
set_disable_timing -from A -to Y [get_cells u_clock_mux.u_lr_leg.u_gate]

# ----------------------------------------------------------------------------
# Boundary and derates
# ----------------------------------------------------------------------------

source $constraints_dir/ports.tcl
source $constraints_dir/derates.tcl

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

source $constraints_dir/adc.tcl
source $constraints_dir/stream.tcl
source $constraints_dir/ring.tcl
source $constraints_dir/scan.tcl

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source $constraints_dir/crossings.tcl
