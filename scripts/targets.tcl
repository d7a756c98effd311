set database $::env(TARGETS_ODB)
set synth_database $::env(RESULTS_DIR)/1_synth.odb
foreach input [list $database $synth_database $::env(SDC_FILE)] {
  if { ![file exists $input] } {
    error "targets: $input is missing"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}

proc row { target measured limit verdict } {
  lappend ::rows [list $target $measured $limit $verdict]
}

proc um2 { master } {
  return [expr { double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu) }]
}

# Physical-only cells (taps, fillers, decaps) have no signal pin
proc logic_cell { master } {
  if { [$master isBlock] } {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
      return 1
    }
  }
  return 0
}

# UTILIZATION
# Counted as the floorplan was sized: the synthesized cells with every DFFHQN
# at the area of its SDFH twin, plus the macros, over the core
set planned_utilization 0.52
set utilization_tolerance 0.005
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_database
set counted_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix] } {
    set master [$synth_db findMaster SDFHx${drive}_$suffix]
  }
  set counted_area [expr { $counted_area + [um2 $master] }]
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set utilization [expr { $counted_area / $core_area }]
row "utilization as planned" [format "%.4f" $utilization] \
  [format "%.2f +- %.3f" $planned_utilization $utilization_tolerance] \
  [expr { abs($utilization - $planned_utilization) <= $utilization_tolerance ? "PASS" : "FAIL" }]

# CELLS
# Standard cells with logic, so taps and fillers are left out and the count
# does not change when fill is added. The planned size is what the function
# measures routed, and the band holds the clock tree and the hold and repair
# buffers, which each run builds anew. Spare cells and their tie cells carry
# no function and are counted apart.
set cells_target 24000
set cells_tolerance 0.10
set slvt_limit 35.0
set cell_count 0
set slvt_count 0
set spare_count 0
set spare_tie_count 0
set filled_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set filled_area [expr { $filled_area + [um2 $master] }]
  }
  if { ![logic_cell $master] } {
    continue
  }
  set filled_area [expr { $filled_area + [um2 $master] }]
  if { [string match spare_* [$inst getName]] } {
    if { [string match TIE* [$master getName]] } {
      incr spare_tie_count
    } else {
      incr spare_count
    }
    continue
  }
  incr cell_count
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_count
  }
}
row "spare cells, counted apart" "$spare_count and $spare_tie_count ties" "-" "REPORT"
row "utilization now (cells and macros)" [format "%.4f" [expr { $filled_area / $core_area }]] "-" "REPORT"

set cells_low [expr { round($cells_target * (1 - $cells_tolerance)) }]
set cells_high [expr { round($cells_target * (1 + $cells_tolerance)) }]
row "standard cells" $cell_count "$cells_low to $cells_high" \
  [expr { $cell_count >= $cells_low && $cell_count <= $cells_high ? "PASS" : "FAIL" }]

if { $cell_count == 0 } {
  error "targets: $database holds no standard cells"
}
set slvt_share [expr { 100.0 * $slvt_count / $cell_count }]
row "SLVT share of cells" [format "%.1f %% (%d)" $slvt_share $slvt_count] "<= $slvt_limit %" \
  [expr { $slvt_share <= $slvt_limit ? "PASS" : "FAIL" }]

# CLOCK TREES
# A tree exists once the clock port drives no register, clock gate or macro
# directly. Arrivals are the late ones at the slow corner, at the clock pins
# of the flops. Macro clock pins are left out, since they are hung early on
# purpose.
set skew_limit 50.0
set insertion_limit 350.0
set spef [file rootname $database].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc tree_built { port_name } {
  set net [[$::block findBTerm $port_name] getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] } {
      return 0
    }
  }
  return 1
}

foreach clock_name {clk rp_clk} {
  if { ![tree_built $clock_name] } {
    row "$clock_name skew" "not built" "<= $skew_limit ps" "FAIL"
    row "$clock_name insertion delay" "not built" "<= $insertion_limit ps" "FAIL"
    continue
  }
  set arrivals {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if { [llength $arrivals] == 0 } {
    error "targets: no flop clock pin on $clock_name"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr { $latest - $earliest }]
  row "$clock_name skew" [format "%.1f ps" $skew] "<= $skew_limit ps" \
    [expr { $skew <= $skew_limit ? "PASS" : "FAIL" }]
  row "$clock_name insertion delay" [format "%.1f ps" $latest] "<= $insertion_limit ps" \
    [expr { $latest <= $insertion_limit ? "PASS" : "FAIL" }]
}

# TABLE
puts "targets of [file tail $database]"
set format "%-36s %-20s %-18s %s"
puts [format $format target measured limit verdict]
set failures 0
foreach entry $rows {
  puts [format $format {*}$entry]
  if { [lindex $entry 3] == "FAIL" } {
    incr failures
  }
}
if { $failures > 0 } {
  error "targets: $failures of [llength $rows] targets missed"
}
puts "TARGETS PASS"
