# ============================================================================
# demod_flow.sdc
# Layout flow constraints, mode hr with scan_en free
# ============================================================================

# Mode hr with the shift enable left free, so that the shift paths of every
# chain are timed and get hold repair on their functional clock. The three
# mode files hold scan_en and scan_mode by case analysis for sign-off.
set constraints_dir [file dirname [info script]]
set mode            hr
set sample_clock    clk_hr

source $constraints_dir/clocks.tcl

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Test leg closed in functional timing
set_case_analysis 0 [get_ports scan_mode]
# The shift enable is scan_mode AND scan_en. Its scan_mode pin is set to 1,
# so that scan_en alone drives every SCE pin and shift paths stay timed.
# The timer warns that this differs from the 0 that scan_mode propagates,
# and the value set on the pin holds.
set_case_analysis 1 [get_pins u_scan_enable_gate/A]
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
