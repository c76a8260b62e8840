# ============================================================================
# cts.tcl
# Clock trees, timing repair at both corners
# ============================================================================

set flow_stage cts
source [file join [file dirname [file normalize [info script]]] resume.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock_tree.tcl

set tool_cts_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]

# Tie cells abutting some gates break the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock source
# ----------------------------------------------------------------------------

gather_clock_source
detailed_placement

# ----------------------------------------------------------------------------
# Sample trunk and taps
# ----------------------------------------------------------------------------

set clock_groups [build_sample_tree]
rule_trunk_nets

# Gates and their copies now sit at the taps and the input stage by its
# pins, so the scan enable tree is built again for them
build_scan_enable_tree
settle_fence
detailed_placement
foreach buffer $mux_trunk_buffers {
  $buffer setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Leaf levels
# ----------------------------------------------------------------------------

set leaf_nets {}
dict for {group info} $clock_groups {
  if {![string match ramp_* $group] && $group ni $::leaf_groups} {
    lappend leaf_nets [[lindex $info 0 0] getName]
  }
}
set port_clock_buffers {}
foreach port $port_clock_trees {
  lappend leaf_nets [[buffer_port_clock $port] getName]
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_cells -root_buf $tap_cell \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  {*}$tool_cts_args
set clock_groups [collapse_buffer_chains $clock_groups]
buffer_leg_clocks

# The clk_sys and clk_ring pins and trees lie in the fence of their
# registers, which legalization keeps other cells out of. Their new
# buffers join it, or the port buffers are moved about 1 mm from their
# pins and the ports drive that wire. The port buffers are then held.
foreach {buffer x y} $port_clock_buffers {
  place_at $buffer $x $y
}
settle_fence
detailed_placement
foreach {buffer x y} $port_clock_buffers {
  $buffer setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

balance_clock_groups $clock_groups
write_clock_groups $clock_groups [file join $::env(FLOW_BUILD) clock_groups.tcl]
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

reread_mode_constraints
estimate_parasitics -placement
report_scene_timing

hold_clock_nets 1
hold_scan_enable_tree 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
hold_clock_nets 0
hold_scan_enable_tree 0
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

connect_supplies
check_supply_pins
check_macro_legality

estimate_parasitics -placement
report_clock_groups $clock_groups
report_scene_timing
report_clock_figures
report_utilization

stage_end
