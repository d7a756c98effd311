source [file join [file dirname [info script]] eco_hold.tcl]

set ::stage_name grt
source [file join [file dirname [info script]] stage_report.tcl]
