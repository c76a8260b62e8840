# ============================================================================
# tapcell.tcl
# Well taps on every row
# ============================================================================

set flow_stage tapcell
source [file join [file dirname [file normalize [info script]]] setup.tcl]

tapcell -distance $tap_distance -tapcell_master $tap_master
connect_supplies

stage_end
