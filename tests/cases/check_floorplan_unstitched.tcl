# One scan flop added beside a scan flop of the design and left off the
# chains, its D and SI on a new tie cell. UNSTITCHED_ENABLE is tied (SE on the
# tie cell too) or scan (SE on the neighbour's scan enable net).
read_db $::env(UNSTITCHED_SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set name $::env(UNSTITCHED_NAME)
set enable $::env(UNSTITCHED_ENABLE)

# NEIGHBOUR
set neighbour "NULL"
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    set neighbour $inst
    break
  }
}
if { $neighbour == "NULL" } {
  error "check_floorplan_unstitched: no scan flop in $::env(UNSTITCHED_SOURCE_ODB)"
}

# ADDED FLOP AND TIE CELL
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tielo]
set tie_net [odb::dbNet_create $block ${name}_lo]
[$tie findITerm L] connect $tie_net
[$flop findITerm D] connect $tie_net
[$flop findITerm SI] connect $tie_net
[$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
if { $enable == "tied" } {
  [$flop findITerm SE] connect $tie_net
} elseif { $enable == "scan" } {
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
} else {
  error "check_floorplan_unstitched: UNSTITCHED_ENABLE is $enable, not tied or scan"
}
foreach inst [list $flop $tie] {
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
}

write_db $::env(UNSTITCHED_ODB)
puts "check_floorplan_unstitched: $name beside [$neighbour getName], SE $enable, off the chains"
