# The corner of the die around the fix: cells, with the two used spares and
# the wiring of every net that they touch highlighted, other wiring hidden. The display controls work only
# inside the GUI, so the script reopens itself there, offscreen, once the
# database is read.
if { ![gui::enabled] } {
  read_db $::env(CANCEL_ODB)
  gui::show "source [info script]" false
} else {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # USED SPARES AND THEIR NETS
  set channel [open $::env(CANCEL_USED) r]
  set nets {}
  set insts {}
  while { [gets $channel line] >= 0 } {
    if { [string match #* $line] || [string trim $line] == "" } {
      continue
    }
    set inst [$block findInst [lindex $line 0]]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [lsearch -exact $nets $net] < 0 } {
        lappend nets $net
      }
    }
  }
  close $channel
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  foreach net $nets {
    gui::highlight_net [$net getName] 1
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x_low [expr { min($x_low, [$box xMin]) }]
      set y_low [expr { min($y_low, [$box yMin]) }]
      set x_high [expr { max($x_high, [$box xMax]) }]
      set y_high [expr { max($y_high, [$box yMax]) }]
    }
  }
  foreach inst $insts {
    gui::highlight_inst [$inst getName] 0
  }
  set margin [expr { 3 * $dbu }]
  set area [list [expr { double($x_low - $margin) / $dbu }] [expr { double($y_low - $margin) / $dbu }] \
    [expr { double($x_high + $margin) / $dbu }] [expr { double($y_high + $margin) / $dbu }]]
  save_image -area $area -width 700 $::env(CANCEL_IMAGE)
}
