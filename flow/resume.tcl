# ============================================================================
# resume.tcl
# Corners, modes and design for stages after placement
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
# A later revision's settings, read over those of the release, each file
# over the ones before it
if {[info exists ::env(FLOW_REVISION_SETTINGS)]} {
  foreach settings_file $::env(FLOW_REVISION_SETTINGS) {
    source $settings_file
  }
}
source $flow_dir/lib.tcl
source $flow_dir/backend_lib.tcl

stage_begin $flow_stage
set_thread_count $backend_thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}

# Every corner reads the cells at its own conditions and the typical SRAM
# views, which the constraints derate.
set corner_libraries [dict create]
foreach {corner pvt rules} $timing_corners {
  read_liberty $liberty_dir/sky130_fd_sc_hd__$pvt.lib
  dict lappend corner_libraries $corner sky130_fd_sc_hd__$pvt
}
foreach master $sram_masters {
  read_liberty $::env(FLOW_VIEWS)/$master.lib
  foreach corner [dict keys $corner_libraries] {
    dict lappend corner_libraries $corner ${master}_TT_1p8V_25C_lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set previous_stage [dict get {cts place global_route cts route global_route eco route final eco} $flow_stage]
read_db [file join $::env(FLOW_BUILD) $previous_stage.odb]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# All three modes are timed at both corners in one session, so that every
# repair sees hr, lr and shift. Behind the tree the port budgets count from
# the mean clock arrival.
set sdc_dir [file dirname $::env(FLOW_SDC)]
set ::clock_tree_built [expr {$flow_stage ne "cts"}]
read_mode_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]
