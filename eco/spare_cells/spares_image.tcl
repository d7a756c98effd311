# The die's cells without their routing, with every spare and tie cell
# highlighted. The display
# controls work only inside the GUI, so the script reopens itself there,
# offscreen, once the database is read.
if { ![gui::enabled] } {
  read_db $::env(SPARES_ODB)
  gui::show "source [info script]" false
} else {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      gui::highlight_inst [$inst getName] 0
    }
  }
  gui::fit
  save_image -resolution 0.5 $::env(SPARES_IMAGE)
}
