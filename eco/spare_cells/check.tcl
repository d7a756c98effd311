# CHECK OF THE SPLICED ROUTING
# The router's count covers the windows it worked on. The spliced
# database, which holds the start's own wires for every net the router did
# not change, is checked over the whole die as well. A violation that
# names a spare cell, a net routed on purpose or a start net that the
# router changed fails the stage; the others lie among unchanged start
# wires, are the start's own, and are counted.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_spares_spliced.def
source $::env(SPARES_DIR)/violations.tcl

set ours [dict create]
foreach name [concat [read_names $::env(SPARES_NETS)] [read_names $::env(SPARES_RELEASED)]] {
  dict set ours $name 1
}

set report $::env(REPORTS_DIR)/spares_check.rpt
file delete $report
drt::check_drc -output_file $report
if { ![file exists $report] } {
  error "spares: the check wrote no report $report"
}
set violations [read_violations $report]
set own 0
set types [dict create]
foreach violation $violations {
  lassign $violation type layer box sources
  set named 0
  foreach source $sources {
    if { [string match inst:spare_* $source] || [dict exists $ours $source] } {
      set named 1
    }
  }
  if { $named } {
    dict incr types $type
    puts "spares: check: $type on $layer at $box with [join $sources { and }]"
  } else {
    incr own
  }
}
set count [expr { [llength $violations] - $own }]
puts "spares: check of the spliced routing over the die: $count violations on new or changed wires $types,\
  $own among unchanged start wires"
if { $count > 0 } {
  error "spares: $count violations on new or changed wires, see $report"
}
