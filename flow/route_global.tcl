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

# PORT PATHS
# The incremental routing above moves a repaired path by a few ps, and rp_we
# reached the end of this stage at +13.0 ps at FF against the 16 ps of its
# repair, then lost 9.8 ps more on the way to the routed design (rel-1.7).
# With the paths from registers left out, the paths from the input ports
# are repaired here to FLOW_HOLD_PORT_MARGIN after the routing, and the
# stage stops when one of them, or a path to an output port, stays under it.
# An exception from and to every register takes minutes to remove, one from
# every register less than a second.
set port_margin $::env(FLOW_HOLD_PORT_MARGIN)
set port_launch [all_registers]
set_false_path -hold -from $port_launch
for { set port_round 1 } { $port_round <= 4 } { incr port_round } {
  set port_worst [expr { 1e12 * [sta::worst_slack_cmd min] }]
  puts [format "port paths: worst hold from the inputs %.1f ps against %s ps, round %d" $port_worst \
    $port_margin $port_round]
  if { $port_worst >= $port_margin || $port_round == 4 } {
    break
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $port_margin -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}
unset_path_exceptions -hold -from $port_launch
if { $port_worst < $port_margin } {
  report_checks -path_delay min -from [all_inputs] -group_path_count 5 -format end
  error [format "port paths: worst hold from the inputs %.1f ps after three repairs, under %s ps" \
    $port_worst $port_margin]
}
set port_output [lindex [find_timing_paths -path_delay min -to [all_outputs] -sort_by_slack] 0]
set port_output_slack [get_property $port_output slack]
puts [format "port paths: worst hold to the outputs %.1f ps" $port_output_slack]
if { $port_output_slack < $port_margin } {
  report_checks -path_delay min -to [all_outputs] -group_path_count 5 -format end
  error [format "port paths: worst hold to the outputs %.1f ps, under %s ps" $port_output_slack $port_margin]
}

set ::stage_name grt
source [file join [file dirname [info script]] stage_report.tcl]
