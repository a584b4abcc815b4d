# placement view: macros, cells and keep-outs, and the signal wires where PICTURE_ROUTING is set
# The first pass loads the database and runs this file again inside the viewer.
if {![gui::enabled]} {
  read_db $::env(PICTURE_DB)
  gui::show "source [info script]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  if {[info exists ::env(PICTURE_ROUTING)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 3.2 $::env(PICTURE_FILE)
}
