# CLOCK GATES AND MACRO CLOCKS
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] cts_macros.tcl]
source [file join [file dirname [info script]] cts_leaves.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match macro_clock_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# CONSTRAINTS ON THE TREE
# With the tree built, at_mean_arrival gives every port budget a reference
# register, so the budgets count from the mean clock arrival. It picks the
# register when the SDC is read, so parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# REPAIR AT BOTH CORNERS
repair_timing_helper
source [file join [file dirname [info script]] hold_groups.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set ::stage_name cts
source [file join [file dirname [info script]] stage_report.tcl]
