# Every hold endpoint's worst path of one mode at one corner, as JSON, for
# scripts/hold_classes.py: HOLD_ODB with its SPEF (HOLD_SPEF) and the SDC of
# HOLD_MODE, on one of the run-time Liberty lists of the hand-off checks
# (HOLD_LIBERTY). With HOLD_GLOBAL_ROUTE set it runs under the flow's run
# target instead and times the global route database as that stage does.
foreach name {HOLD_ODB HOLD_MODE HOLD_LIBERTY HOLD_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "hold paths: $name is not set"
  }
}
if { [info exists ::env(HOLD_GLOBAL_ROUTE)] } {
  # Under the flow's run target with one corner: the global route database
  # with the stage's own SDC copy, routed again and estimated from the routes
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_1_grt.odb 5_1_grt.sdc
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  source [file join [file dirname [info script]] routed_session.tcl]
  load_routed_session "hold paths" $::env(HOLD_LIBERTY) $::env(HOLD_ODB) $::env(HOLD_SPEF) \
    $::env(HOLD_MODE)
}
report_checks -path_delay min -format json -group_path_count 1000000 -endpoint_path_count 1 \
  > $::env(HOLD_OUT)
puts "hold paths: $::env(HOLD_MODE) written to $::env(HOLD_OUT)"
