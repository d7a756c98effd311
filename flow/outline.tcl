# CELL AND MACRO AREA
# Counted as initialize_floorplan counts it, with every DFFHQN taken at the
# area of its SDFH twin, since the scan swap follows in this stage.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
set flop_count 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix] } {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if { $twin == "NULL" } {
      error "outline: [$master getName] has no scan twin SDFHx${drive}_$suffix"
    }
    set master $twin
    incr flop_count
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}

if { $macro_count != 21 } {
  error "outline: the netlist holds $macro_count macros, not 21"
}

# OUTLINE
# The die was sized at RTL freeze from the starting utilization, 0.324n by
# 0.27n um with n = 600, and is held there since, so the utilization now
# follows from the netlist.
set utilization $::env(FLOW_UTILIZATION)
set margin $::env(FLOW_CORE_MARGIN)
set core_needed [expr { ($cell_area + $macro_area) / $utilization }]
lassign $::env(FLOW_OUTLINE) die_width die_height
set core_width [expr { $die_width - 2 * $margin }]
set core_height [expr { $die_height - 2 * $margin }]
set achieved [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

# DERIVATION
set lines [list \
  [format "cells                 %d" $cell_count] \
  [format "flops_at_sdfh_area    %d" $flop_count] \
  [format "cell_area_um2         %.1f" $cell_area] \
  [format "macros                %d" $macro_count] \
  [format "macro_area_um2        %.1f" $macro_area] \
  [format "planned_utilization   %.3f" $utilization] \
  [format "core_area_needed_um2  %.1f" $core_needed] \
  [format "die_width_um          %.3f" $die_width] \
  [format "die_height_um         %.3f" $die_height] \
  [format "core_margin_um        %.3f" $margin] \
  [format "core_width_um         %.3f" $core_width] \
  [format "core_height_um        %.3f" $core_height] \
  [format "core_area_um2         %.1f" [expr { $core_width * $core_height }]] \
  [format "utilization           %.4f" $achieved] \
  [format "die_area              %s" $::env(DIE_AREA)] \
  [format "core_area             %s" $::env(CORE_AREA)]]

set outline_file [open $::env(WORK_HOME)/outline.txt w]
foreach line $lines {
  puts $line
  puts $outline_file $line
}
close $outline_file
