# ============================================================================
# image.tcl
# Pictures of a layout stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/lib.tcl

read_libraries 0
set image_stage place
if {[info exists ::env(IMAGE_STAGE)]} {
  set image_stage $::env(IMAGE_STAGE)
}
read_def [file join $::env(FLOW_BUILD) $image_stage.def]

proc save_pictures {} {
  set resolution 1.8
  if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
  }
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/met5" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution [file join $::env(FLOW_BUILD) ${::image_stage}.png]

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution [file join $::env(FLOW_BUILD) ${::image_stage}_density.png]
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $resolution [file join $::env(FLOW_BUILD) ${::image_stage}_congestion.png]
}

# Pictures need the viewer, which runs here without a window
gui::show save_pictures false
