# ============================================================================
# write_sdf.tcl
# Routed delays of the final layout at one corner
# ============================================================================

set flow_dir [file normalize $::env(OWN_FLOW_DIR)]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/lib.tcl
source $flow_dir/backend_lib.tcl

set corner   $::env(OWN_SDF_CORNER)
set sdf_file $::env(OWN_SDF)
set_thread_count 4

foreach {name pvt rules} $timing_corners {
  if {$name eq $corner} {
    break
  }
}
if {$name ne $corner} {
  flow_error "unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_liberty $liberty_dir/sky130_fd_sc_hd__$pvt.lib
foreach master $sram_masters {
  read_liberty $::env(FLOW_VIEWS)/$master.lib
}
read_db $::env(OWN_LAYOUT)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Case analysis and the disabled leg arc of a mode would leave one leg of
# the clock mux without delays, and the simulation switches between both.
# They are read as no-ops, and the clocks are propagated through the tree.
rename set_case_analysis constraints_set_case_analysis
rename set_disable_timing constraints_set_disable_timing
proc set_case_analysis {args} {}
proc set_disable_timing {args} {}

set sdc_dir [file dirname $::env(FLOW_SDC)]
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)

rename set_case_analysis {}
rename set_disable_timing {}
rename constraints_set_case_analysis set_case_analysis
rename constraints_set_disable_timing set_disable_timing

# ----------------------------------------------------------------------------
# Parasitics and delays
# ----------------------------------------------------------------------------

set spef [file rootname $sdf_file].spef
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $spef
read_spef $spef

write_sdf -compute_unused_arcs $sdf_file
puts "sdf: $corner delays written to $sdf_file"
