# The routed die with its M1 and M2 wiring, and every spare and tie cell
# and spare net highlighted over it. The higher layers are left out, since
# M3 and up cover the islands at this scale. The display controls work
# only inside the GUI, so the script reopens itself there, offscreen, once
# the database is read.
if { ![gui::enabled] } {
  read_db $::env(SPARES_ODB)
  gui::show "source [info script]" false
} else {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      gui::highlight_inst [$inst getName] 0
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [string match spare_* [$net getName]] } {
      gui::highlight_net [$net getName] 1
    }
  }
  gui::fit
  save_image -resolution 0.5 $::env(SPARES_IMAGE)
}
