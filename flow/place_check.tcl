# The committed SDC is read against the placed netlist, not the copy that
# the floorplan wrote, since write_sdc drops an object that matches nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
if { [info exists ::env(FLOW_CHECK_SDC)] } {
  read_sdc $::env(FLOW_CHECK_SDC)
} else {
  read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# An SDC object that matches nothing is only a warning, caught in the log by
# flow.mk
if { ![check_setup -verbose -unconstrained_endpoints -no_clock] } {
  lappend failures "unconstrained endpoints or unclocked registers (listed above)"
}

# MACROS AND SUPPLIES
if { [catch { source [file join $flow_dir macro_check.tcl] } message] } {
  lappend failures $message
}
set supply_check_floorplan 0
if { [catch { source [file join $flow_dir supply_check.tcl] } message] } {
  lappend failures $message
}

# PLACEMENT
set violations [check_placement -verbose]
if { $violations != "" && $violations != 0 } {
  lappend failures "$violations placement violations"
}

# CELLS
set cell_count 0
set cell_area 0.0
set slvt_count 0
set tap_count 0
set buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    incr tap_count
    continue
  }
  incr cell_count
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_count
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]

# TIMING
# Slow corner, with the SDC's 5% derates and 35 ps setup uncertainty
estimate_parasitics -placement
set slow [sta::find_scene slow]
set wns [expr { 1e12 * [sta::worst_slack_scene $slow max] }]
set tns [expr { 1e12 * [sta::total_negative_slack_scene_cmd $slow max] }]

set summary [open $::env(WORK_HOME)/place_summary.txt w]
foreach line [list \
  [format "placed_cells          %d" $cell_count] \
  [format "placed_cell_area_um2  %.1f" $cell_area] \
  [format "tap_cells             %d" $tap_count] \
  [format "slvt_cells_pct        %.1f" [expr { 100.0 * $slvt_count / max($cell_count, 1) }]] \
  [format "core_area_um2         %.1f" $core_area] \
  [format "setup_wns_slow_ps     %.1f" [expr { min($wns, 0) }]] \
  [format "setup_worst_slack_ps  %.1f" $wns] \
  [format "setup_tns_slow_ps     %.1f" $tns]] {
  puts $line
  puts $summary $line
}
close $summary

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $::env(WORK_HOME)/place_paths.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $::env(WORK_HOME)/place_paths.txt
report_checks -scenes slow -path_delay max -group_path_count 20 -format end

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "PLACE CHECK FAIL: $failure"
  }
  error "placement checks failed"
}
puts "PLACE CHECK PASS"
