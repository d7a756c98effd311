# After the stage's own repair, in the session that holds the global routes,
# so that detailed routing takes the new cells like any other
global_route -start_incremental

# SLEW MARGIN
# Routed wires load a long net's driver 10 to 20% more than the global
# route's estimate: a scan link from a loaded flop read 347 ps routed
# against 315 ps estimated, over the 320 ps limit. Slews are repaired here
# to 80% of the limit.
estimate_parasitics -global_routing
repair_design -slew_margin 20

# HOLD BETWEEN CLOCK GROUPS
source [file join [file dirname [info script]] hold_groups.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

set ::stage_name grt
source [file join [file dirname [info script]] stage_report.tcl]
