# ============================================================================
# final.tcl
# Filler cells, supply connections and final checks
# ============================================================================

set flow_stage final
source [file join [file dirname [file normalize [info script]]] resume.tcl]

set report_dir [file join $::env(FLOW_BUILD) reports]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

if {[info exists edge_clearance] && $edge_clearance} {
  source $flow_dir/edge_clearance.tcl
  clear_die_edges
}

filler_placement $filler_cells
connect_supplies
check_placement -verbose
check_supply_pins
check_macro_legality

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Decap cells carry metal of their own, so the rules are checked again once
# the rows are full
drt::check_drc -output_file [file join $report_dir final_drc.rpt]
check_antennas -report_file [file join $report_dir final_antennas.rpt]
report_utilization

# The database is written before any extraction, which would drop the
# router's patches
stage_end
