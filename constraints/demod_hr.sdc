# ============================================================================
# demod_hr.sdc
# Timing constraints, mode hr on clk_hr
# ============================================================================

set constraints_dir [file dirname [info script]]
set mode            hr
set sample_clock    clk_hr

source $constraints_dir/clocks.tcl

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Test leg closed in functional timing
set_case_analysis 0 [get_ports scan_mode]
# Scan flops load functional data
set_case_analysis 0 [get_ports scan_en]
# The lr leg is off while clk_hr runs the sample domain
set_case_analysis 0 [get_pins u_clock_mux.u_lr_leg.u_gate/B]
# The timer builds its clock network through constants, so the clock arc of
# the lr leg gate is cut as well, to keep clk_lr off the sample registers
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
