# ============================================================================
# ports.tcl
# Drivers, loads and slew limit at the boundary
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views carry a 0.04 ns limit on address and mask pins that no cell
# meets. The run-time views drop it, so those pins are held to this limit,
# which is the macros' own default.
set_max_transition 0.5 [current_design]
