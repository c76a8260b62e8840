# ============================================================================
# handoff_liberty.tcl
# Reads one timing view alone
# ============================================================================

puts "LIBERTY_READ_BEGIN"
read_liberty $::env(BLOCK_LIBERTY)
puts "LIBERTY_READ_END"

set cells [get_lib_cells */demod]
puts "cells [llength $cells]"
puts "pins [llength [get_lib_pins */demod/*]]"
