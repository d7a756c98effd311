# FLOORPLAN GEOMETRY
# Shared by the pin, macro and check scripts, in um.
proc floorplan_geometry { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set bank_master [[ord::get_db] findMaster fakeram_256x64]
  set session_master [[ord::get_db] findMaster fakeram7_64x28]

  dict set g dbu $dbu
  dict set g die_ux [expr { double([$die xMax]) / $dbu }]
  dict set g die_uy [expr { double([$die yMax]) / $dbu }]
  dict set g core_lx [expr { double([$core xMin]) / $dbu }]
  dict set g core_ly [expr { double([$core yMin]) / $dbu }]
  dict set g core_ux [expr { double([$core xMax]) / $dbu }]
  dict set g core_uy [expr { double([$core yMax]) / $dbu }]
  dict set g row_height [expr { double([$bank_master getHeight]) / $dbu }]
  dict set g halo 2.0

  # Band between the macro rows
  dict set g band_ly [expr { [dict get $g core_ly] + [dict get $g row_height] + 2.0 }]
  dict set g band_uy [expr { [dict get $g core_uy] - [dict get $g row_height] - 2.0 }]

  # Session macro flush with the west edge. It stands 12 um above the south
  # row so that the mouth of the trader-limit pin channel stays open.
  dict set g session_lx [dict get $g core_lx]
  dict set g session_ly [expr { [dict get $g core_ly] + [dict get $g row_height] + 12.0 }]
  dict set g session_ux [expr { [dict get $g core_lx] + double([$session_master getWidth]) / $dbu }]
  dict set g session_uy [expr { [dict get $g session_ly] + double([$session_master getHeight]) / $dbu }]
  return $g
}

# Ports whose names start with one of the prefixes, bus bits in index order
proc ports_by_prefix { prefixes } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach prefix $prefixes {
      if { [string match "${prefix}*" [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -command compare_ports $names]
}

proc compare_ports { a b } {
  regexp {^([^\[]+)(\[([0-9]+)\])?$} $a -> base_a - index_a
  regexp {^([^\[]+)(\[([0-9]+)\])?$} $b -> base_b - index_b
  if { $base_a ne $base_b } {
    return [string compare $base_a $base_b]
  }
  if { $index_a == "" } {
    set index_a -1
  }
  if { $index_b == "" } {
    set index_b -1
  }
  return [expr { $index_a - $index_b }]
}
