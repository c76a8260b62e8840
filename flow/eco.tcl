# ============================================================================
# eco.tcl
# Timing repair on extracted parasitics of the routed design
# ============================================================================

set flow_stage eco
source [file join [file dirname [file normalize [info script]]] resume.tcl]

set report_dir [file join $::env(FLOW_BUILD) reports]
file mkdir $report_dir
set spef_prefix [file join $::env(FLOW_BUILD) eco]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_corners $spef_prefix
report_scene_timing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routed cells keep their places. Only new and resized cells move, and only
# their nets are routed again.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $eco_hold_margin

# The padding keeps new cells off the tie cells. Diodes that the router put
# beside them earlier are left where they are.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc [file join $report_dir eco_drc.rpt] \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file [file join $report_dir eco_antennas.rpt]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

connect_supplies
check_supply_pins

extract_corners $spef_prefix
report_scene_timing
report_clock_figures
report_utilization

stage_end
