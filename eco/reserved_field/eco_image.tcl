# The west end of the ingress in the ECO database, cells without their
# routing, with the added cells highlighted. The display controls work only inside the GUI, so the script
# reopens itself there, offscreen, once the database is read.
if { ![gui::enabled] } {
  read_db $::env(ECO_ODB)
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
    if { [string match reserved_* [$inst getName]] || [string match {*in_reserved*} [$inst getName]] } {
      gui::highlight_inst [$inst getName] 0
    }
  }
  save_image -area {0 62 32 92} -resolution 0.09 $::env(ECO_IMAGE)
}
