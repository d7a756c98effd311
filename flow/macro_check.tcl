# MACRO LEGALITY
# Each macro must be placed and fixed inside the core, on the manufacturing
# grid, in R0 or MY, with its M4 signal pins on M4 tracks, and must overlap
# no other macro.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr { [$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1 }]
set core [$block getCoreArea]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr { [lindex [$m4_grid getGridY] 1] - $m4_origin }]
set faults {}
set boxes {}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] && [$inst getPlacementStatus] != "FIRM" } {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend faults "$name is off the manufacturing grid"
  }
  if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 } {
    lappend faults "$name is in [$inst getOrient]"
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if { [[$pin_box getTechLayer] getName] != "M4" } {
          continue
        }
        set center [expr { [$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
        if { ($center - $m4_origin) % $m4_pitch != 0 } {
          lappend faults "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
        }
      }
    }
  }
  foreach other $boxes {
    lassign $other other_name lx ly ux uy
    if { [$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax] } {
      lappend faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if { [llength $boxes] != 21 } {
  lappend faults "[llength $boxes] macros found, expected 21"
}
if { [llength $faults] > 0 } {
  error "macro check: [join [lrange $faults 0 19] {; }]"
}
puts "macro check: [llength $boxes] macros legal"
