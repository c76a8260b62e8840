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

# The met1 rails lie one row (2.72 um) apart and cover the cells at any
# scale that shows the whole die, so they are taken out of this session
# before drawing. The straps stay, and the database is never written.
set rails 0
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getWireShapeType] eq "FOLLOWPIN"} {
        odb::dbSBox_destroy $wire
        incr rails
      }
    }
  }
}
puts "image: $rails rail shapes left out"

proc save_pictures {} {
  set resolution 1.8
  if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
  }

  # The viewer fills every region over all layers, so the reach fence
  # would hide the straps and the routing in the north-east of the die
  gui::set_display_controls "Misc/Regions"   visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set picture [file join $::env(FLOW_BUILD) ${::image_stage}.png]
  save_image -resolution $resolution $picture
  puts "image: $picture at $resolution um a pixel"

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution [file join $::env(FLOW_BUILD) ${::image_stage}_density.png]
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $resolution [file join $::env(FLOW_BUILD) ${::image_stage}_congestion.png]
}

# Pictures need the viewer, which runs here without a window
gui::show save_pictures false
