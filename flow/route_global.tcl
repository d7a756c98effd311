set ::stage_name grt
source [file join [file dirname [info script]] stage_report.tcl]
