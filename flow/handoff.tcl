# ============================================================================
# handoff.tcl
# Hand-off views of the final layout at one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/lib.tcl
source $flow_dir/backend_lib.tcl

set corner     $::env(HANDOFF_CORNER)
set output_dir $::env(HANDOFF_DIR)
file mkdir $output_dir
set_thread_count $backend_thread_count

foreach {name pvt rules} [concat $timing_corners $typical_corner] {
  if {$name eq $corner} {
    break
  }
}
if {$name ne $corner} {
  flow_error "unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# One corner per session, so that no view takes delays of another corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_liberty $liberty_dir/sky130_fd_sc_hd__$pvt.lib
set libraries [list sky130_fd_sc_hd__$pvt]
foreach master $sram_masters {
  read_liberty $::env(FLOW_VIEWS)/$master.lib
  lappend libraries ${master}_TT_1p8V_25C_lib
}
read_db [file join $::env(FLOW_BUILD) final.odb]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driver cells of the constraints would go into every arc of the
# timing view, where the next level adds its own drivers, so they are left
# out while the constraints are read
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}

set sdc_dir [file dirname $::env(FLOW_SDC)]
set ::clock_tree_built 1
foreach mode $timing_modes {
  set_mode $mode
  read_sdc_strict [mode_sdc $mode]
}
foreach mode $timing_modes {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef [file join $output_dir demod_$corner.spef]
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $spef
foreach mode $timing_modes {
  read_spef -corner ${mode}_$corner $spef
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The view is written for mode hr, the first mode
set first_mode [lindex $timing_modes 0]
write_timing_model -scene ${first_mode}_$corner -library_name demod_$corner \
  [file join $output_dir demod_$corner.lib]

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

if {$corner eq [lindex $typical_corner 0]} {
  write_abstract_lef -bloat_occupied_layers [file join $output_dir demod.lef]
  write_verilog -remove_cells [lsearch -all -inline -glob $filler_cells *] \
    [file join $output_dir demod.v]
  foreach mode $timing_modes {
    write_sdc -mode $mode [file join $output_dir demod_$mode.sdc]
  }
}

puts "handoff: $corner views written to $output_dir"
