# SUPPLY CONNECTIONS
# Every supply pin must be on its net and every net must reach the grid. The
# platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open_pins] > 0 } {
  error "supply check: [llength $open_pins] supply pins off their net: [lrange $open_pins 0 19]"
}

# Before placement only fixed cells count, since the tie cells still stand
# wherever the floorplan left them.
set grid_options {}
if { [info exists supply_check_floorplan] && $supply_check_floorplan } {
  set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name {*}$grid_options } message] } {
    error "supply check: $net_name grid is not connected: $message"
  }
}
puts "supply check: every supply pin is on its net and both grids are connected"
