# ============================================================================
# final_image.tcl
# Picture of the routed layout for the documents
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/lib.tcl

read_libraries 0
read_def [file join $::env(FLOW_BUILD) final.def]

proc save_picture {} {
  global image_width_px
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/met5" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $image_width_px [file join $::env(FLOW_BUILD) final.png]
}

# Pictures need the viewer, which runs here without a window
gui::show save_picture false
