source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The stock report reads the SPEF once, which leaves the fast corner a few
# ps off the sign-off's hold. Each corner reads it here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# CONSTRAINTS
# The port budgets take the register nearest the mean clock arrival as
# their reference when the SDC is read, so the SPEF must be in by then.
# Read before it, the reference came from arrivals without wires, and
# input-port hold read up to 13 ps better here than in sign-off.
set final_mode func
if { [info exists ::env(FLOW_FINAL_MODE)] } {
  set final_mode $::env(FLOW_FINAL_MODE)
}
set ::clock_tree_built 1
read_sdc constraints/$final_mode.sdc

# OTHER MODES
# Timing alone, to set beside the sign-off of that mode
if { $final_mode != "func" } {
  set stream [open $::env(WORK_HOME)/final_${final_mode}_summary.txt w]
  foreach scene_name {slow fast} {
    set scene [sta::find_scene $scene_name]
    foreach { check side } {setup max hold min} {
      puts $stream [format "%-5s %-4s worst %8.1f ps  total %10.1f ps" $check $scene_name \
        [expr { 1e12 * [sta::worst_slack_scene $scene $side] }] \
        [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene $side] }]]
    }
  }
  close $stream
  set paths $::env(WORK_HOME)/final_${final_mode}_paths.txt
  report_checks -scenes slow -path_delay max -group_path_count 5 -format end > $paths
  report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $paths
  report_checks -scenes fast -path_delay min -digits 1 >> $paths
  exit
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
