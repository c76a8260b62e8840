# ============================================================================
# global_route.tcl
# Global routing, repair on routes and antenna diodes
# ============================================================================

set flow_stage global_route
source [file join [file dirname [file normalize [info script]]] resume.tcl]

set report_dir [file join $::env(FLOW_BUILD) reports]
file mkdir $report_dir

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

if {[info exists edge_clearance] && $edge_clearance} {
  source $flow_dir/edge_clearance.tcl
  block_die_edges
}

# Lower layers lose more capacity to pin access and the met1 rails
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Routes and repair
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $report_dir global_route_congestion.rpt]

estimate_parasitics -global_routing
report_scene_timing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

hold_clock_nets 1
hold_scan_enable_tree 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
hold_clock_nets 0
hold_scan_enable_tree 0
detailed_placement
check_placement -verbose

# Cells that repair moved or added get their routes again
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $report_dir global_route_congestion.rpt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

connect_supplies
check_supply_pins

estimate_parasitics -global_routing
report_scene_timing
report_clock_figures
report_utilization

stage_end
