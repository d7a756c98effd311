# HOLD BETWEEN CLOCK GROUPS
# After the stage's own repair, in the session that holds the global routes,
# so that detailed routing takes the new buffers like any other cell
global_route -start_incremental
source [file join [file dirname [info script]] hold_groups.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

set ::stage_name grt
source [file join [file dirname [info script]] stage_report.tcl]
