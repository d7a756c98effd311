# ECO: RESERVED FIELD OF THE GATEWAY MESSAGE
# On the routed database of release 1.1. Cells are only added: four port
# buffers, the OR of bits 31:28, the flop that holds it, an inverter and the
# gate that joins it to the format check, and the hold buffers that the new
# paths need. No start cell moves, and only the nets that the patch touches
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
source flow/clock_groups.tcl

set margin_hold_port $::env(FLOW_HOLD_GROUP_MARGIN)
set margin_hold_link $::env(HOLD_SLACK_MARGIN)
set chain_file $::env(ECO_CHAINS)

proc eco_error { message } {
  error "eco: $message"
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    eco_error "no instance $name in the start database"
  }
  return $inst
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  eco_error "[$inst getName] has no output"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# START CELLS
# Every cell of the start database, fill aside, keeps its place and status.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_count [dict size $start_status]

# RESERVED PORTS
# gw_data[31:28] have pins and nets but no load in release 1.1
set reserved_bits {28 29 30 31}
foreach bit $reserved_bits {
  set bterm [$block findBTerm "gw_data\[$bit\]"]
  if { $bterm == "NULL" } {
    eco_error "no port gw_data\[$bit\]"
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] != 0 } {
    eco_error "gw_data\[$bit\] is already read, so the start is not release 1.1"
  }
}

# FORMAT CHECK
# After synthesis the format error has no net of its own name. It is the OR
# of kind bit 1 (alloc_kind[1]) with the zero-quantity terms of the legs, in
# one gate whose output reaches the held reason only through a buffer. That
# net is the narrowest point of the cone, and the new term is ORed in there.
set kind_net [$block findNet {alloc_kind\[1\]}]
if { $kind_net == "NULL" } {
  eco_error "no net alloc_kind\[1\]"
}
set format_gates {}
foreach iterm [$kind_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match OR* [[$inst getMaster] getName]] } {
    lappend format_gates $inst
  }
}
if { [llength $format_gates] != 1 } {
  eco_error "alloc_kind\[1\] feeds [llength $format_gates] OR gates, expected one"
}
set format_gate [lindex $format_gates 0]
set format_net [[output_iterm $format_gate] getNet]
set format_loads {}
foreach iterm [$format_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend format_loads $iterm
  }
}
puts "eco: format check is [$format_net getName] from [$format_gate getName]\
  ([[$format_gate getMaster] getName]), [llength $format_loads] load(s)"

# The held reason must lie in the format net's fan-out, within a few cells
proc reaches_reason { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match "u_ingress.dc_reason_held*" [$inst getName]] } {
      return 1
    }
    if { $depth > 0 && ![string match SDFH* [[$inst getMaster] getName]] } {
      if { [reaches_reason [[output_iterm $inst] getNet] [expr { $depth - 1 }]] } {
        return 1
      }
    }
  }
  return 0
}
if { ![reaches_reason $format_net 4] } {
  eco_error "[$format_net getName] does not reach u_ingress.dc_reason_held within four cells"
}

# CHAIN TRACE
# Each chain from its scan input, flop by flop across the buffers of its
# links, as the shift simulation and the floorplan check read it
proc reaches_port { net port_name depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port_name } {
      return 1
    }
  }
  if { $depth == 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      if { [reaches_port [[output_iterm $inst] getNet] $port_name [expr { $depth - 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

proc chain_orders { } {
  set block [ord::get_db_block]
  set next [dict create]
  set firsts [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    incr count
    set port [scan_port_of $inst]
    if { $port != "" } {
      regexp {\[(\d+)\]} $port -> index
      dict set firsts $index $inst
      continue
    }
    set source [scan_source_of $inst]
    if { $source == "NULL" } {
      eco_error "[$inst getName] takes SI from neither a scan flop nor a scan port"
    }
    if { [dict exists $next [$source getName]] } {
      eco_error "[$source getName] drives two scan inputs"
    }
    dict set next [$source getName] $inst
  }
  set orders {}
  set total 0
  for { set index 0 } { $index < 9 } { incr index } {
    if { ![dict exists $firsts $index] } {
      eco_error "no flop takes scan_in\[$index\]"
    }
    set inst [dict get $firsts $index]
    set flops [list $inst]
    while { [dict exists $next [$inst getName]] } {
      set inst [dict get $next [$inst getName]]
      lappend flops $inst
    }
    if { ![reaches_port [[$inst findITerm QN] getNet] "scan_out\[$index\]" 8] } {
      eco_error "chain $index ends at [$inst getName], which does not drive scan_out\[$index\]"
    }
    lappend orders $flops
    incr total [llength $flops]
  }
  if { $total != $count } {
    eco_error "the chains hold $total of $count scan flops"
  }
  return $orders
}

# INPUT GROUP
# The new flop loads with in_data, so it takes the clock of the gate that
# opens in_data (u_ingress.u_in_gate). The ungated leaf of gw_ready beside
# the pins would load it while gw_ready is low.
set in_data_flops {}
foreach inst [$block getInsts] {
  if { [string match {u_ingress.in_data\\\[*} [$inst getName]] } {
    lappend in_data_flops $inst
  }
}
if { [llength $in_data_flops] < 100 } {
  eco_error "only [llength $in_data_flops] in_data flops found"
}
set in_group [clock_group_of [lindex $in_data_flops 0]]
if { ![string match "u_ingress.u_in_gate*" $in_group] } {
  eco_error "in_data is clocked from $in_group, not from u_ingress.u_in_gate"
}

# PLACE OF THE NEW FLOP
# Beside the pins of bits 31:28, at the mean of their y and a few rows in
set pin_ys {}
foreach bit $reserved_bits {
  set box [[lindex [[$block findBTerm "gw_data\[$bit\]"] getBPins] 0] getBBox]
  lappend pin_ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set core [$block getCoreArea]
set pin_y [expr { ([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2 }]
set flop_target [list [expr { [$core xMin] + 5000 }] $pin_y]

# SCAN LINK
# The new flop goes into the chain that is one flop short, between two
# in_data flops on one leaf net of the input group that are linked directly,
# QN to SI, nearest to the new flop. The clk chains were 385 and 386 flops
# long, so they stay within one flop of each other.
set chains [chain_orders]
set chain_lengths {}
foreach flops $chains {
  lappend chain_lengths [llength $flops]
}
puts "eco: start chains [join $chain_lengths { }]"
set shortest 0
for { set index 1 } { $index < 8 } { incr index } {
  if { [lindex $chain_lengths $index] < [lindex $chain_lengths $shortest] } {
    set shortest $index
  }
}
set best_link {}
set best_distance 1e12
set order [lindex $chains $shortest]
for { set position 1 } { $position < [llength $order] } { incr position } {
  set from [lindex $order [expr { $position - 1 }]]
  set to [lindex $order $position]
  if { [lsearch -exact $in_data_flops $from] < 0 || [lsearch -exact $in_data_flops $to] < 0 } {
    continue
  }
  set leaf [[$from findITerm CLK] getNet]
  if { [[$to findITerm CLK] getNet] != $leaf || [[$to findITerm SI] getNet] != [[$from findITerm QN] getNet] } {
    continue
  }
  lassign [center $from] x1 y1
  lassign [center $to] x2 y2
  set distance [expr { abs($x1 - [lindex $flop_target 0]) + abs($y1 - [lindex $flop_target 1]) \
    + abs($x2 - [lindex $flop_target 0]) + abs($y2 - [lindex $flop_target 1]) }]
  if { $distance < $best_distance } {
    set best_distance $distance
    set best_link [list $from $to]
  }
}
if { $best_link == {} } {
  eco_error "chain $shortest has no direct link between in_data flops on one leaf"
}
lassign $best_link link_from link_to
set leaf_net [[$link_from findITerm CLK] getNet]
set scan_enable_net [[$link_from findITerm SE] getNet]
puts "eco: chain $shortest, link [$link_from getName] -> [$link_to getName], leaf [$leaf_net getName]\
  from [[[$leaf_net getFirstOutput] getInst] getName]"

# FILL
# Every row is filled, so the fill is taken out while the new cells are
# placed and routed, and put back after routing.
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    eco_error "[$inst getName] is left after remove_fillers"
  }
}
puts "eco: [llength $fillers] fillers removed"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NEW CELLS
proc new_inst { master name x y } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell == "NULL" } {
    eco_error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set new_insts {}
set port_buffer_master BUFx2_ASAP7_75t_L
set hold_buffer_master BUFx2_ASAP7_75t_R
lassign $flop_target flop_x flop_y

set reserved_or [new_inst OR4x1_ASAP7_75t_R reserved_or [expr { $flop_x - 2000 }] $flop_y]
set reserved_pins {A B C D}
foreach bit $reserved_bits pin $reserved_pins y $pin_ys {
  set buffer [new_inst $port_buffer_master reserved_input_$bit [expr { [$core xMin] + 300 }] $y]
  [$buffer findITerm A] connect [[$block findBTerm "gw_data\[$bit\]"] getNet]
  set net [new_net reserved_bit_$bit]
  [$buffer findITerm Y] connect $net
  [$reserved_or findITerm $pin] connect $net
}

# The flop keeps the name that synthesis gives it, so equiv pairs it
set flop [new_inst SDFHx1_ASAP7_75t_L {u_ingress.in_reserved$_DFF_P_} $flop_x $flop_y]
set reserved_next [new_net reserved_next]
[$reserved_or findITerm Y] connect $reserved_next
[$flop findITerm D] connect $reserved_next
[$flop findITerm CLK] connect $leaf_net
[$flop findITerm SE] connect $scan_enable_net

set link_net [[$link_from findITerm QN] getNet]
[$flop findITerm SI] connect $link_net
set held_n [new_net reserved_held_n]
[$flop findITerm QN] connect $held_n
[$link_to findITerm SI] disconnect
[$link_to findITerm SI] connect $held_n

# SDFH has only QN, so the held bit is inverted once before it joins
set inverter [new_inst INVx1_ASAP7_75t_R reserved_inverter [expr { $flop_x + 2000 }] $flop_y]
set held [new_net reserved_held]
[$inverter findITerm A] connect $held_n
[$inverter findITerm Y] connect $held

lassign [center $format_gate] format_x format_y
set splice [new_inst OR2x2_ASAP7_75t_R reserved_join $format_x $format_y]
set format_out [new_net reserved_format]
foreach iterm $format_loads {
  $iterm disconnect
  $iterm connect $format_out
}
[$splice findITerm A] connect $format_net
[$splice findITerm B] connect $held
[$splice findITerm Y] connect $format_out

source flow/connect_supplies.tcl

# LEGALIZE
# Only the new cells may move: every start cell is locked while the
# detailed placer runs, and gets its own status back after it.
proc legalize { } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [dict exists $::start_status [$inst getName]] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $::start_status $name] } {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
  check_placement -verbose
}
legalize
estimate_parasitics -placement

# TIMING OF THE NEW PATHS
proc worst_slack { pin delay corner } {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner]
  if { [llength $paths] == 0 } {
    eco_error "no $delay path to $pin at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc hold_slack { pin } {
  return [expr { min([worst_slack $pin min fast], [worst_slack $pin min slow]) }]
}

# HOLD
# The ports reach the new flop through the OR alone, so hold is padded
# after the OR, once for all four bits. Ports are repaired to the flow's
# margin for paths between groups, the two new scan links to its margin
# for links inside a group.
proc pad_hold { load_iterm margin prefix } {
  set block [ord::get_db_block]
  set pin "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"
  for { set count 0 } { $count < 12 } { incr count } {
    set slack [hold_slack $pin]
    if { $slack >= $margin } {
      puts [format "eco: hold at %s %.1f ps after %d buffers" $pin $slack $count]
      return $count
    }
    set net [$load_iterm getNet]
    lassign [center [$load_iterm getInst]] x y
    set buffer [new_inst $::hold_buffer_master ${prefix}_$count [expr { $x - 1000 }] $y]
    set inner [new_net ${prefix}_net_$count]
    $load_iterm disconnect
    $load_iterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    source flow/connect_supplies.tcl
    legalize
    estimate_parasitics -placement
  }
  eco_error "hold at $pin is still under $margin ps after 12 buffers"
}
set flop_name [$flop getName]
pad_hold [$flop findITerm D] $margin_hold_port reserved_hold
pad_hold [$flop findITerm SI] $margin_hold_link reserved_link_hold
pad_hold [$link_to findITerm SI] $margin_hold_link reserved_next_link_hold

# SETUP
foreach pin [list "$flop_name/D" "$flop_name/SI" "[$link_to getName]/SI"] {
  puts [format "eco: setup at %s %.1f ps at SS" $pin [worst_slack $pin max slow]]
}
set paths [find_timing_paths -through [get_pins reserved_join/Y] -path_delay max -corner slow \
  -group_path_count 1]
set format_setup [get_property [lindex $paths 0] slack]
puts [format "eco: setup through the format splice %.1f ps at SS" $format_setup]
report_checks -through [get_pins reserved_join/Y] -path_delay max -corner slow -fields {slew cap fanout}
if { $format_setup < $::env(SETUP_SLACK_MARGIN) } {
  eco_error "setup through the format splice is under $::env(SETUP_SLACK_MARGIN) ps"
}

# ROUTE
# The incremental global route covers the nets whose pins changed. Their
# old wires go, so detailed routing takes them again from their guides.
set touched_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [lsearch -exact $touched_nets $net] < 0 } {
      lappend touched_nets $net
    }
  }
}
foreach net $touched_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "eco: [llength $new_insts] cells added, [llength $touched_nets] nets touched"

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_arguments

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route.odb

# FILL
# The filler placer names each filler by its row and site, so every gap that
# the new cells left alone gets back the filler it had, under its old name.
filler_placement $::env(FILL_CELLS)
source flow/connect_supplies.tcl
check_placement -verbose
set refilled 0
set fill_names [dict create]
foreach filler $fillers {
  dict set fill_names [lindex $filler 0] [lrange $filler 1 end]
}
set same 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    continue
  }
  incr refilled
  set name [$inst getName]
  if { [dict exists $fill_names $name] && [dict get $fill_names $name] == \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    incr same
  }
}
puts "eco: $refilled fillers, $same of them as in the start database"

# CHAIN LIST
set report [open $chain_file w]
puts $report "# chain clock scan_in scan_out length polarity"
puts $report "# Each stage inverts (SDFH QN). Flops follow in shift order from scan_in."
set index 0
foreach flops [chain_orders] {
  set length [llength $flops]
  set clock_name [expr { $index < 8 ? "clk" : "rp_clk" }]
  set polarity [expr { $length % 2 == 0 ? "true" : "inverted" }]
  puts $report "chain $index $clock_name scan_in\[$index\] scan_out\[$index\] $length $polarity"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts "eco: chain $index on $clock_name, $length flops"
  incr index
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
