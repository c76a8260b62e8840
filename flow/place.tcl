# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================================

set flow_stage place
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

set timing_option [expr {$place_timing_driven ? "-timing_driven" : ""}]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# The scan clock reaches the mux as a plain input outside mode shift, so
# repair, and timing-driven placement with it, would buffer it as data and
# put those buffers into the shift clock's latency
set_dont_touch [get_nets scan_clk]

global_placement -density $place_density -random_seed $place_seed {*}$timing_option
stitch_scan_chains
connect_supplies

# Timing-driven placement buffers nets as repair does, so the scan enable
# tree is held from here to its rebuild below
hold_scan_enable_tree 1
global_placement -incremental -density $place_density -random_seed $place_seed {*}$timing_option

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

settle_fence
estimate_parasitics -placement
repair_design
settle_fence

# Tie cells abutting some gates break the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legalization moves some fence registers by a few hundred um, so the scan
# enable tree is built again on the legal places. Its buffers inside the
# fence then join it.
build_scan_enable_tree
settle_fence
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

connect_supplies
check_supply_pins
check_macro_legality
require_constrained_endpoints

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

stage_end
