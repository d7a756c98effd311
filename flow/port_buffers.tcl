# PORT BUFFERS
# The register port's pins on the north edge and the scan and test pins on
# the south edge face a macro row. The placer put their buffers beside the
# logic they serve, up to 80 um inside the band, so each port net ran the
# whole pin channel and on into the band (110 um for rp_ack). A timing view
# lumps a port net into one pin capacitance and loses its resistance, which
# made the slow view 5 ps optimistic at rp_ack. A buffer of a north or south
# pin that lies deeper in the band than its edge therefore moves to the edge,
# in line with its pin, so the port net is at most the channel.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set g [floorplan_geometry]
set dbu [dict get $g dbu]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  if { $y >= [dict get $g core_uy] * $dbu } {
    set target_y [expr { round([dict get $g band_uy] * $dbu) - $site_height }]
    set keep [expr { [lindex [$inst getLocation] 1] > $target_y }]
  } elseif { $y <= [dict get $g core_ly] * $dbu } {
    set target_y [expr { round([dict get $g band_ly] * $dbu) }]
    set keep [expr { [lindex [$inst getLocation] 1] < $target_y }]
  } else {
    continue
  }
  if { $keep } {
    continue
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { $x - $width / 2 }] $target_y
  incr moved
}
puts "port buffers: $moved buffers of north and south pins moved to the edge of the band"
