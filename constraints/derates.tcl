# ============================================================================
# derates.tcl
# On-chip variation derates
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, so they take twice the cell derate at
# every corner
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}
