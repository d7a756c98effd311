# ROUTING OF THE SPARE NETS WITH EVERY OTHER WIRE HELD
# The placed database keeps every start wire as a regular wire, and the
# detailed router is driven pass by pass. The stock schedule rips up every
# net of a window in some passes (ALL and NEARDRC), which is how a plain
# ECO route moves neighbours and clock trunks, and neither FIXED wires nor
# dont_touch stop it. Here the first passes run in the router's incremental
# mode, which routes only nets without wires and treats every start wire as
# held, and the later passes run in its DRC mode only, which rips up a net
# only inside a window where a violation names it. A start net therefore
# changes only where a violation of a pass names it; the stage lists each
# such net with that violation. Since every wire stays a regular wire, the
# router applies every rule between new and start wires, corner spacing and
# end-of-line included, which it skips against special wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_spares_placed.odb 6_0_start.sdc

set block [ord::get_db_block]
source $::env(SPARES_DIR)/violations.tcl

proc route_error { message } {
  error "spares: $message"
}

# NETS TO ROUTE
# The new tie nets, and the clk leaves that gained a spare flop: their
# wires are removed, since the incremental passes route only nets without
# wires, and a leaf with its old wires would leave the new flop open.
set routed [read_names $::env(SPARES_NETS)]
set leaves 0
foreach name $routed {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    route_error "no net $name in the placed database"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr leaves
  }
}
puts "spares: [llength $routed] nets to route, wires of $leaves start nets among them removed"

# NON-DEFAULT RULES
# The router reads a clock net's wires back without the taper of its vias
# at the pins, and then finds the rule's double spacing broken at those
# pins: on a small routed block the first incremental pass named the clock
# root at four such spots, and the DRC passes rerouted it and two
# neighbours. So the rules are taken off every net for this session and
# put back before the DEF is written. The new wires then keep the default
# spacing from the clock wires, as the tech rules ask, not the rule's
# double spacing.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "spares: non-default rule taken off [expr { [llength $rules] / 2 }] nets for the session"

# GUIDES
# The router needs guides for the nets it routes; a net that keeps its
# wires is not routed in the incremental passes, and the DRC passes do not
# follow guides.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/spares_congestion.rpt -verbose

# PASSES
# Each row: window size in gcells, window offset, maze iterations, costs
# of a violation, of a marker and of a fixed shape, marker decay, rip-up
# mode (3 incremental, 0 DRC) and whether guides bind. The rows are the
# router's own schedule with every ALL row made incremental and the ALL
# and NEARDRC rows of the repair passes left out. The shape cost is 8 and
# the marker cost 32, as in the router's schedule.
set S 8
set M 32
set passes {}
foreach offset {0 -2 -5} cost [list 0 $S $S] {
  lappend passes [list 7 $offset 3 $S $cost $S 0.95 3 1]
}
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  lappend passes [list 7 $offset 8 $S $M [expr { 2 * $S }] 0.95 0 0]
}
foreach offset {0 -1 -2 -3 -4 -5 -6} fixed {3 3 3 3 3 4 4} {
  lappend passes [list 7 $offset 8 [expr { 2 * $S }] $M [expr { $fixed * $S }] 0.95 0 0]
}
foreach offset {0 -1 -2 -3 -4 -6} fixed {4 4 10 10 10 10} {
  lappend passes [list 7 $offset 8 [expr { 4 * $S }] $M [expr { $fixed * $S }] 0.95 0 0]
}
foreach offset {0 -1 -2 -3 -5 -6} fixed {10 10 10 10 50 50} {
  lappend passes [list 7 $offset 8 [expr { 8 * $S }] [expr { 2 * $M }] [expr { $fixed * $S }] 0.95 0 0]
}
foreach offset {0 -1 -2 -4 -5} {
  lappend passes [list 7 $offset 8 [expr { 16 * $S }] [expr { 4 * $M }] [expr { 50 * $S }] 0.95 0 0]
}
foreach offset {-6 0 -1 -3 -4 -5 -6} maze {8 16 16 16 16 16 16} {
  lappend passes [list 7 $offset $maze [expr { 16 * $S }] [expr { 4 * $M }] [expr { 100 * $S }] 0.99 0 0]
}
set pass_limit $::env(SPARES_ROUTE_PASSES)
if { $pass_limit > [llength $passes] } {
  route_error "SPARES_ROUTE_PASSES is $pass_limit, the schedule has [llength $passes] passes"
}

# ROUTE
set report_stem $::env(REPORTS_DIR)/spares_drc
file delete {*}[glob -nocomplain ${report_stem}*]
set route_arguments [list -output_drc $report_stem.rpt -output_maze $::env(RESULTS_DIR)/spares_maze.log \
  -drc_report_iter_step 1 -single_step_dr -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_arguments
set count 0
set left -1
foreach pass [lrange $passes 0 [expr { $pass_limit - 1 }]] {
  drt::step_dr {*}$pass
  set left [drt::detailed_route_num_drvs]
  puts "spares: pass $count ([expr { [lindex $pass 7] == 3 ? {incremental} : {DRC} }], offset [lindex $pass 1])\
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
# The router writes each pass's violations; they name the start nets that
# the DRC passes may rip up.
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
  puts "spares: report $pass [llength $violations] violations $types"
}
if { $left != 0 } {
  route_error "$left violations after $count passes, see [lindex $pass_reports end]"
}

# The router writes every net back, and a net with a non-default rule loses
# its taper marks on the way; the splice takes from this DEF only the nets
# routed on purpose and those whose wires the router changed.
write_def $::env(RESULTS_DIR)/6_0_spares_routed.def
