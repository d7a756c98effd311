source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/geometry.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set g [floorplan_geometry]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# UTILIZATION
# Counted as the plan counts it: the cells of the synthesized netlist with
# every DFFHQN at its SDFH area, plus the macros, over the placed core
set tolerance 0.005
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set counted_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix] } {
    set master [$synth_db findMaster SDFHx${drive}_$suffix]
  }
  set counted_area [expr { $counted_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { $counted_area / $core_area }]
puts [format "utilization %.4f (target %.2f, tolerance %.3f)" $utilization \
  $::env(FLOW_UTILIZATION) $tolerance]
if { abs($utilization - $::env(FLOW_UTILIZATION)) > $tolerance } {
  fail [format "utilization %.4f is not %.2f" $utilization $::env(FLOW_UTILIZATION)]
}

# OUTLINE
set die [$block getDieArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
puts [format "outline %.3f x %.3f um, %.4f to 1" [um [$die dx]] [um [$die dy]] $aspect]
if { abs($aspect - $::env(FLOW_ASPECT)) > 0.001 } {
  fail [format "outline is %.4f to 1, not %s" $aspect $::env(FLOW_ASPECT)]
}

# MACRO ROWS
# Expected order west to east, with the orientation of each bank half
set rows {
  north {u_limit0 u_limit1 u_trader0_lo u_trader0_hi u_trader1_lo u_trader1_hi
         u_trader2_lo u_trader2_hi u_trader3_lo u_trader3_hi}
  south {u_limit2 u_limit3 u_firm0_lo u_firm0_hi u_firm1_lo u_firm1_hi
         u_firm2_lo u_firm2_hi u_firm3_lo u_firm3_hi}
}
set orientations $::env(FLOW_MACRO_ORIENTATIONS)
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set track [expr { round(0.048 * $dbu) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

proc macro_named { wrapper } {
  foreach inst $::macros {
    if { [regexp "^${wrapper}\[./\]" [$inst getName]] } {
      return $inst
    }
  }
  return "NULL"
}

foreach { row wrappers } $rows {
  set previous_x -1
  set index 0
  foreach wrapper $wrappers {
    set inst [macro_named $wrapper]
    if { $inst == "NULL" } {
      fail "$wrapper has no macro"
      continue
    }
    set box [$inst getBBox]
    if { $row == "north" && [$core yMax] - [$box yMax] > $track } {
      fail "$wrapper is not flush with the north core edge"
    }
    if { $row == "south" && [$box yMin] - [$core yMin] > $track } {
      fail "$wrapper is not flush with the south core edge"
    }
    if { [$box xMin] <= $previous_x } {
      fail "$wrapper is out of order in the $row row"
    }
    set previous_x [$box xMin]
    set orient [$inst getOrient]
    if { [lsearch -exact $orientations $orient] < 0 } {
      fail "$wrapper is in $orient, allowed: $orientations"
    }
    set expected [expr { $index % 2 == 0 ? "MY" : "R0" }]
    if { $orient != $expected } {
      fail "$wrapper is in $orient, so its pins do not face its pair's channel"
    }
    incr index
  }
}
set session [macro_named u_session_ram]
if { $session == "NULL" } {
  fail "u_session_ram has no macro"
} elseif { [[$session getBBox] xMin] != [$core xMin] \
    || [[$session getBBox] yMin] < round([dict get $g band_ly] * $dbu) } {
  fail "u_session_ram is not in the band at the west edge"
} elseif { [lsearch -exact $orientations [$session getOrient]] < 0 } {
  fail "u_session_ram is in [$session getOrient], allowed: $orientations"
}
if { [llength $macros] != 21 } {
  fail "[llength $macros] macros, expected 21"
}

# KEEP-OUTS
# Each macro has its halo, no row reaches into it, and each pin channel has
# its soft blockage
foreach inst $macros {
  set halo_box [$inst getHalo]
  if { $halo_box == "NULL" || [$halo_box xMin] < $halo || [$halo_box yMin] < $halo \
      || [$halo_box xMax] < $halo || [$halo_box yMax] < $halo } {
    fail "[$inst getName] has no halo of $::env(MACRO_ROWS_HALO_X) um"
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] \
        && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax] } {
      fail "row [$row getName] reaches into the halo of [$inst getName]"
      break
    }
  }
}
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    incr soft_blockages
  }
}
if { $soft_blockages != 10 } {
  fail "$soft_blockages soft blockages over the pin channels, expected 10"
}

# PIN SIDES
foreach rule $::env(FLOW_PIN_SIDES) {
  lassign [split $rule :] prefix side
  set found 0
  foreach bterm [$block getBTerms] {
    if { ![string match "${prefix}*" [$bterm getName]] } {
      continue
    }
    incr found
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      switch $side {
        west { set on_side [expr { [$box xMin] == [$die xMin] }] }
        east { set on_side [expr { [$box xMax] == [$die xMax] }] }
        south { set on_side [expr { [$box yMin] == [$die yMin] }] }
        north { set on_side [expr { [$box yMax] == [$die yMax] }] }
        default { set on_side 0 }
      }
      if { !$on_side } {
        fail "pin [$bterm getName] is not on the $side edge"
      }
    }
  }
  if { $found == 0 } {
    fail "no port matches $prefix"
  }
}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    fail "port [$bterm getName] has no pin"
  }
}

# ROUTING LAYERS
# Signals on M2 to M7, supplies on M8 and M9 with M7 used only by vias
if { $::env(MIN_ROUTING_LAYER) != "M2" || $::env(MAX_ROUTING_LAYER) != "M7" } {
  fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach bterm [$block getBTerms] {
  set supply [expr { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level [[$box getTechLayer] getRoutingLevel]
      if { $supply && $layer != "M9" } {
        fail "supply pin [$bterm getName] is on $layer, not M9"
        break
      } elseif { !$supply && ($level < 2 || $level > 7) } {
        fail "pin [$bterm getName] is on $layer"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      if { $layer == "M7" && [$box getDX] > 2 * $dbu && [$box getDY] > 2 * $dbu } {
        fail "$net_name has an M7 shape beyond a via landing"
      }
    }
  }
  foreach layer {M8 M9} {
    if { ![dict exists $layers $layer] } {
      fail "$net_name has no straps on $layer"
    }
  }
}

# SCAN CHAINS
# Walked in the database from each scan_in through SI and QN, across any
# buffers, to its scan_out
proc buffer_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc next_scan_flop { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SI" && [string match SDFH* $master_name] } {
        lappend found $inst
      } elseif { [$iterm isInputSignal] && [string match BUF* $master_name] } {
        lappend pending [buffer_output $inst]
      }
    }
  }
  return $found
}

proc reaches_port { net port_name } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port_name } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend pending [buffer_output $inst]
      }
    }
  }
  return 0
}

set domains [dict create]
foreach clock_name {clk rp_clk} {
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    dict set domains [[sta::sta_to_db_inst $cell] getName] $clock_name
  }
}

set stitched 0
set chained [dict create]
set lengths {}
for { set chain 0 } { $chain < 9 } { incr chain } {
  set clock_name [expr { $chain < 8 ? "clk" : "rp_clk" }]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last "NULL"
  while { 1 } {
    set flops [next_scan_flop $net]
    if { [llength $flops] == 0 } {
      break
    }
    if { [llength $flops] > 1 } {
      fail "chain $chain forks after [expr { $last == "NULL" ? "scan_in" : [$last getName] }]"
      break
    }
    set last [lindex $flops 0]
    dict set chained [$last getName] 1
    if { ![dict exists $domains [$last getName]] \
        || [dict get $domains [$last getName]] != $clock_name } {
      fail "chain $chain holds [$last getName], which is not on $clock_name"
    }
    set net [[$last findITerm QN] getNet]
    incr length
    if { $length > 100000 } {
      fail "chain $chain does not end"
      break
    }
  }
  if { ![reaches_port $net "scan_out\[$chain\]"] } {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if { $last != "NULL" && [regexp {(^|[./])u_[a-z_]*sync[./]} [$last getName]] } {
    fail "chain $chain ends on synchronizer flop [$last getName]"
  }
  puts "chain $chain on $clock_name: $length flops"
  set stitched [expr { $stitched + $length }]
  if { $chain < 8 } {
    lappend lengths $length
  }
}

# Spare flops stay off the chains with D, SI and SE on tie cells, and are
# left out of the count. Any other scan flop must be on a chain.
proc tie_net { net } {
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc tied_spare { inst } {
  if { ![string match spare_* [$inst getName]] } {
    return 0
  }
  foreach pin {D SI SE} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || ![tie_net [$iterm getNet]] } {
      return 0
    }
  }
  return 1
}

set scan_flops 0
set spare_flops 0
set unstitched {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [tied_spare $inst] } {
    incr spare_flops
    continue
  }
  incr scan_flops
  if { ![dict exists $chained [$inst getName]] } {
    lappend unstitched [$inst getName]
  }
}
puts "scan flops set aside as spares: $spare_flops"
if { $stitched != $scan_flops } {
  fail "chains hold $stitched of $scan_flops scan flops"
}
foreach name [lrange $unstitched 0 9] {
  fail "scan flop $name is on no chain"
}
if { [llength $unstitched] > 10 } {
  fail "[expr { [llength $unstitched] - 10 }] more scan flops are on no chain"
}
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  fail "clk chain lengths $lengths are not balanced"
}

if { [llength $failures] > 0 } {
  error "floorplan check: [llength $failures] failures"
}
puts "FLOORPLAN CHECK PASS"
