source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The stock report reads the SPEF once, which leaves the fast corner a few
# ps off the sign-off's hold. Each corner reads it here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::stage_name final
source [file join [file dirname [info script]] stage_report.tcl]

# ROUTING CHECKS
set drc_count 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_file] } {
  set stream [open $drc_file]
  foreach line [split [read $stream] "\n"] {
    if { [string match "*violation type*" $line] } {
      incr drc_count
    }
  }
  close $stream
}
set antenna_count [check_antennas]
set stream [open $::env(WORK_HOME)/final_summary.txt a]
puts $stream "router violations $drc_count, antenna violations $antenna_count"
close $stream
puts "final summary: router violations $drc_count, antenna violations $antenna_count"

# PATHS
set paths [open $::env(WORK_HOME)/final_paths.txt w]
close $paths
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $::env(WORK_HOME)/final_paths.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $::env(WORK_HOME)/final_paths.txt
}
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 \
  >> $::env(WORK_HOME)/final_paths.txt
report_checks -scenes fast -path_delay min -fields {slew cap fanout} -digits 1 \
  >> $::env(WORK_HOME)/final_paths.txt
