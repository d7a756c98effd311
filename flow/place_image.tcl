# The display controls work only inside the GUI, so the script reopens
# itself there, offscreen, once the database is read.
if { ![gui::enabled] } {
  read_db $::env(FLOW_RESULTS)/3_place.odb
  gui::show "source [info script]" false
} else {
  # Cells and pins over the macros, without the supply mesh
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.5 $::env(FLOW_WORK)/placed.png
}
