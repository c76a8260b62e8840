# ============================================================================
# setup.tcl
# Libraries, design and constraints for every stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A later revision's settings, read over those of the release, each file
# over the ones before it
if {[info exists ::env(FLOW_REVISION_SETTINGS)]} {
  foreach settings_file $::env(FLOW_REVISION_SETTINGS) {
    source $settings_file
  }
}
source $flow_dir/lib.tcl

stage_begin $flow_stage
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_libraries 1

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set previous_stage [dict get {floorplan {} tapcell floorplan pdn tapcell place pdn} $flow_stage]
if {$previous_stage eq ""} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_top
} else {
  read_db [file join $::env(FLOW_BUILD) $previous_stage.odb]
}

read_sdc_strict $::env(FLOW_SDC)

set_dont_use $dont_use_cells

# Tracks exist only once the floorplan stage has made them
if {$previous_stage ne ""} {
  set_routing_layers -signal [join $signal_layers -]
}
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met3
