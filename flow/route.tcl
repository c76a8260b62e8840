# ============================================================================
# route.tcl
# Detailed routing and antenna check
# ============================================================================

set flow_stage route
source [file join [file dirname [file normalize [info script]]] resume.tcl]

set report_dir [file join $::env(FLOW_BUILD) reports]
file mkdir $report_dir

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Guides come from a fresh global route on the repaired placement
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50

detailed_route -output_drc [file join $report_dir route_drc.rpt] \
  -droute_end_iter $route_end_iteration -verbose 1

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

repair_routed_antennas $report_dir route
report_utilization

stage_end
