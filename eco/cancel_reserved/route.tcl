# ROUTING OF THE FIX WITH EVERY OTHER WIRE HELD
# As in the spare stage: start wires stay regular wires, the first passes
# run in the router's incremental mode, which routes only nets without
# wires, and the later passes in its DRC mode only. The router keeps the
# flow's layers, since start nets have pins on M5, and the fix is held
# below V4 by its guides instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_cancel_edited.odb 6_0_start.sdc

set block [ord::get_db_block]
source $::env(SPARES_DIR)/violations.tcl

proc route_error { message } {
  error "cancel: $message"
}

# NETS TO ROUTE
# Each net that gained or lost a pin loses its old wire, or it would short
# the pin that it left
set routed [read_names $::env(CANCEL_NETS)]
set removed 0
foreach name $routed {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    route_error "no net $name in the edited database"
  }
  if { [$net getNonDefaultRule] != "NULL" } {
    route_error "$name has a non-default rule"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "cancel: [llength $routed] nets to route, wires of $removed start nets among them removed"

# NON-DEFAULT RULES
# Off for the session and back before the DEF is written, as in the spare
# stage: the router reads clock wires back without their taper and would
# rip up the clock root.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "cancel: non-default rule taken off [expr { [llength $rules] / 2 }] nets for the session"

# GUIDES
# Only the fix's nets are routed globally, with no capacity on M5 to M7, so
# their guides, which bind in the incremental passes, stay on M4 and below
source $::env(FASTROUTE_TCL)
foreach layer {M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 1.0
}
set_nets_to_route $routed
global_route -congestion_report_file $::env(REPORTS_DIR)/cancel_congestion.rpt -verbose

# PASSES
# Window size, offset, maze iterations, costs of a violation, a marker and
# a fixed shape, marker decay, rip-up mode (3 incremental, 0 DRC) and
# whether guides bind, in the spare stage's order: three incremental passes,
# then DRC passes with rising costs
set S 8
set M 32
set passes {}
foreach offset {0 -2 -5} cost [list 0 $S $S] {
  lappend passes [list 7 $offset 3 $S $cost $S 0.95 3 1]
}
foreach weight {1 2 4 8 16} marker [list $M $M $M [expr { 2 * $M }] [expr { 4 * $M }]] fixed {2 4 10 10 50} {
  foreach offset {0 -1 -2 -3 -4} {
    lappend passes [list 7 $offset 8 [expr { $weight * $S }] $marker [expr { $fixed * $S }] 0.95 0 0]
  }
}
foreach offset {0 -1 -3 -5 -6} {
  lappend passes [list 7 $offset 16 [expr { 16 * $S }] [expr { 4 * $M }] [expr { 100 * $S }] 0.99 0 0]
}
set pass_limit $::env(CANCEL_ROUTE_PASSES)
if { $pass_limit > [llength $passes] } {
  route_error "CANCEL_ROUTE_PASSES is $pass_limit, the schedule has [llength $passes] passes"
}

# ROUTE
set report_stem $::env(REPORTS_DIR)/cancel_drc
file delete {*}[glob -nocomplain ${report_stem}*]
detailed_route -output_drc $report_stem.rpt -output_maze $::env(RESULTS_DIR)/cancel_maze.log \
  -drc_report_iter_step 1 -single_step_dr -verbose 1
set count 0
set left -1
foreach pass [lrange $passes 0 [expr { $pass_limit - 1 }]] {
  drt::step_dr {*}$pass
  set left [drt::detailed_route_num_drvs]
  puts "cancel: pass $count ([expr { [lindex $pass 7] == 3 ? {incremental} : {DRC} }], offset [lindex $pass 1])\
    $left violations"
  incr count
  if { $count >= 3 && $left == 0 } {
    break
  }
}
drt::step_end
foreach { net rule } $rules {
  $net setNonDefaultRule $rule
}

# VIOLATIONS BY PASS
set pass_reports [lsort -dictionary [glob -nocomplain ${report_stem}.rpt-*.rpt]]
if { [llength $pass_reports] == 0 } {
  route_error "the router wrote no report of a pass under $report_stem.rpt-*"
}
foreach path $pass_reports {
  regexp {rpt-(\d+)\.rpt$} $path -> pass
  set types [dict create]
  set violations [read_violations $path]
  foreach violation $violations {
    dict incr types [lindex $violation 0]
  }
  puts "cancel: report $pass [llength $violations] violations $types"
  foreach violation $violations {
    lassign $violation type layer box sources
    puts "cancel: report $pass $type on $layer at $box, [join $sources { and }]"
  }
}
if { $left != 0 } {
  route_error "$left violations after $count passes, see [lindex $pass_reports end]"
}

write_def $::env(RESULTS_DIR)/6_0_cancel_routed.def
