# CHECK OF THE SPLICED ROUTING
# The router does not apply every spacing rule between its own wires and
# the held special wires (corner spacing and end-of-line keep-out among
# them), so the spliced database, where every net is a regular net again,
# is checked over the whole die.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_spares_spliced.def
source $::env(SPARES_DIR)/violations.tcl


set routed [dict create]
foreach name [concat [read_names $::env(SPARES_NETS)] [read_names $::env(SPARES_RELEASED)]] {
  dict set routed $name 1
}

set round $::env(SPARES_ROUND)
set report $::env(REPORTS_DIR)/spares_round${round}_check.rpt
drt::check_drc -output_file $report
set violations [read_violations $report]
puts "spares: round $round check: [llength $violations] violations over the die"
release_violations $violations $routed $round check
