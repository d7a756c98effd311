source [file join [file dirname [info script]] bumps.tcl]

set supply_check_floorplan 1
source [file join [file dirname [info script]] supply_check.tcl]
