# CANCEL FIX: REWIRE TWO SPARES OF ONE ISLAND
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source flow/clock_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cancel_error { message } {
  error "cancel: $message"
}

proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  cancel_error "[$inst getName] has no output"
}

proc signal_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Metal and cut layers of a net's wiring
proc wire_layers { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $opcode == $::odb::dbWireDecoder_VIA } {
      set via [$decoder getVia]
    } elseif { $opcode == $::odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
    } else {
      dict set layers [[$decoder getLayer] getName] 1
      continue
    }
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
      dict set layers [$layer getName] 1
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" } {
        dict set layers [$layer getName] 1
      }
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

# FILL OF THE START
set fill_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr fill_count
  }
}
set channel [open $::env(CANCEL_FILL_COUNT) w]
puts $channel $fill_count
close $channel
puts "cancel: $fill_count fill and decap cells in the start"

# SPLICE
# reserved_join/B, driven through reserved_inverter from the QN of in_reserved
set reserved_flops {}
foreach inst [$block getInsts] {
  if { [string match {u_ingress.in_reserved*} [$inst getName]] } {
    lappend reserved_flops $inst
  }
}
if { [llength $reserved_flops] != 1 } {
  cancel_error "[llength $reserved_flops] in_reserved registers, expected one"
}
set reserved_flop [lindex $reserved_flops 0]
set reserved_n [[$reserved_flop findITerm QN] getNet]
set inverters {}
foreach iterm [signal_loads $reserved_n] {
  if { [string match INV* [[[$iterm getInst] getMaster] getName]] } {
    lappend inverters [$iterm getInst]
  }
}
if { [llength $inverters] != 1 || [[lindex $inverters 0] getName] != "reserved_inverter" } {
  cancel_error "the QN of [$reserved_flop getName] drives [lmap inst $inverters { $inst getName }], not reserved_inverter alone"
}
set reserved_net [[output_iterm [lindex $inverters 0]] getNet]
set splice_pins [signal_loads $reserved_net]
if { [llength $splice_pins] != 1 || [pin_name [lindex $splice_pins 0]] != "reserved_join/B" } {
  cancel_error "[$reserved_net getName] loads [lmap iterm $splice_pins { pin_name $iterm }], not reserved_join/B alone"
}
set splice_pin [lindex $splice_pins 0]
puts "cancel: splice [pin_name $splice_pin] on [$reserved_net getName], from [$reserved_flop getName] QN\
  through reserved_inverter"

# KIND BIT 0
# in_kind is in_data[1:0]. The register holds bit 0 and has only QN, so its
# output net is the inverted kind bit that the fix needs.
set kind_flop [$block findInst {u_ingress.in_data\[0\]$_DFF_P_}]
if { $kind_flop == "NULL" || ![string match SDFH* [[$kind_flop getMaster] getName]] } {
  cancel_error "no SDFH register u_ingress.in_data\[0\]"
}
set kind_n [[$kind_flop findITerm QN] getNet]
puts "cancel: inverted kind bit 0 is [$kind_n getName], QN of [$kind_flop getName],\
  [llength [signal_loads $kind_n]] loads"

# TAPS
# Each tap net is rerouted whole, so its wiring must lie on M4 or below
set high_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}
foreach tap [list $reserved_net $kind_n] {
  set layers [wire_layers $tap]
  puts "cancel: tap [$tap getName] on [join $layers { }]"
  if { [llength $layers] == 0 } {
    cancel_error "tap [$tap getName] has no wiring"
  }
  foreach layer $layers {
    if { [lsearch -exact $high_layers $layer] >= 0 } {
      cancel_error "tap [$tap getName] has wiring on $layer, above M4"
    }
  }
}

# FREE SPARES
# A spare is free while its inputs sit on its island's tie nets and its
# output drives nothing
proc free_spare { inst } {
  regexp {^spare_(i[0-9]+)_} [$inst getName] -> island
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      if { $net == "NULL" || ![string match "spare_${island}_*" [$net getName]] } {
        return 0
      }
    } elseif { [$iterm isOutputSignal] && $net != "NULL" && [llength [signal_loads $net]] > 0 } {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(i[0-9]+)_(nand2|inv)_[0-9]+$} [$inst getName] -> island type] && [free_spare $inst] } {
    dict lappend free $island,$type $inst
  }
}

# ISLAND
# The wire of the fix runs from both taps' drivers to the NAND, from the
# NAND to the inverter and from the inverter to the splice. The pair with
# the shortest such length is taken, from an island that keeps a free NAND
# and a free inverter after it.
set kind_point [pin_point [$kind_flop findITerm QN]]
set reserved_point [pin_point [output_iterm [lindex $inverters 0]]]
set splice_point [pin_point $splice_pin]
set choices {}
foreach key [dict keys $free *,nand2] {
  set island [lindex [split $key ,] 0]
  if { ![dict exists $free $island,inv] } {
    continue
  }
  set nands [dict get $free $island,nand2]
  set inverters_free [dict get $free $island,inv]
  if { [llength $nands] < 2 || [llength $inverters_free] < 2 } {
    continue
  }
  foreach nand $nands {
    set nand_point [pin_point [output_iterm $nand]]
    foreach inverter $inverters_free {
      set inverter_point [pin_point [output_iterm $inverter]]
      set length [expr { [distance $kind_point $nand_point] + [distance $reserved_point $nand_point] \
        + [distance $nand_point $inverter_point] + [distance $inverter_point $splice_point] }]
      lappend choices [list $length $nand $inverter]
    }
  }
}
if { [llength $choices] == 0 } {
  cancel_error "no island has two free NANDs and two free inverters"
}
set choices [lsort -integer -index 0 $choices]
foreach choice [lrange $choices 0 3] {
  lassign $choice length nand inverter
  puts "cancel: candidate [$nand getName] and [$inverter getName], [um $length] um of estimated wire"
}
lassign [lindex $choices 0] length nand inverter

# TIMING BEFORE THE EDIT
proc worst_through { pin delay corner } {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner -group_path_count 1]
  if { [llength $paths] == 0 } {
    cancel_error "no $delay path through $pin at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

estimate_parasitics -placement
set kind_pin [pin_name [$kind_flop findITerm QN]]
set reserved_pin "reserved_inverter/Y"
set before [dict create]
foreach pin [list $kind_pin $reserved_pin] {
  dict set before $pin [list [worst_through $pin max slow] [worst_through $pin min fast]]
}

# EDIT
# dont_touch comes off the two spares only. Their inputs leave the tie nets,
# and reserved_join/B moves from in_reserved to the fix.
set tie_nets {}
foreach spare [list $nand $inverter] {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
      if { [lsearch -exact $tie_nets $net] < 0 } {
        lappend tie_nets $net
      }
      $iterm disconnect
    }
  }
}
set fix_n [odb::dbNet_create $block cancel_reserved_n]
set fix [odb::dbNet_create $block cancel_reserved]
[$nand findITerm A] connect $reserved_net
[$nand findITerm B] connect $kind_n
[output_iterm $nand] connect $fix_n
[$inverter findITerm A] connect $fix_n
$splice_pin disconnect
$splice_pin connect $fix
[output_iterm $inverter] connect $fix
$nand setDoNotTouch 1
$inverter setDoNotTouch 1
puts "cancel: [$nand getName] ([[$nand getMaster] getName]) at [um [lindex [$nand getLocation] 0]]\
  [um [lindex [$nand getLocation] 1]], [$inverter getName] ([[$inverter getMaster] getName]) at\
  [um [lindex [$inverter getLocation] 0]] [um [lindex [$inverter getLocation] 1]]"

# TIMING OF THE FIX
# Wires are estimated from the placement on every net, so the figures are
# compared with the same estimate before the edit.
estimate_parasitics -placement
set fix_pin "[$inverter getName]/Y"
set fix_setup [worst_through $fix_pin max slow]
set fix_hold [worst_through $fix_pin min fast]
puts [format "cancel: fix path setup %.1f ps at SS, hold %.1f ps at FF (placement estimate)" $fix_setup $fix_hold]
report_checks -through [get_pins $fix_pin] -path_delay max -corner slow -fields {slew cap fanout}
report_checks -through [get_pins $fix_pin] -path_delay min -corner fast -fields {slew cap fanout}
foreach pin [list $kind_pin $reserved_pin] {
  lassign [dict get $before $pin] setup_before hold_before
  puts [format "cancel: through %s setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF" $pin \
    $setup_before [worst_through $pin max slow] $hold_before [worst_through $pin min fast]]
}
foreach pin {A B} {
  set lib_pin [lindex [get_lib_pins */[[$nand getMaster] getName]/$pin] 0]
  puts "cancel: [$nand getName]/$pin adds [get_property $lib_pin capacitance] fF of pin load"
}
if { $fix_setup < $::env(SETUP_SLACK_MARGIN) } {
  cancel_error "setup through the fix is under $::env(SETUP_SLACK_MARGIN) ps"
}
if { $fix_hold < 0 } {
  cancel_error "hold through the fix is negative"
}

# NETS TO ROUTE
# Every net that gained or lost a pin: both taps, the two tie nets and the
# two new nets
set channel [open $::env(CANCEL_NETS) w]
puts $channel "# net reason"
puts $channel "[$reserved_net getName] tap of in_reserved, loses reserved_join/B and gains [$nand getName]/A"
puts $channel "[$kind_n getName] tap of the inverted kind bit 0, gains [$nand getName]/B"
foreach net $tie_nets {
  puts $channel "[$net getName] tie net, loses the inputs of the used spares"
}
puts $channel "[$fix_n getName] new net from [$nand getName]/Y to [$inverter getName]/A"
puts $channel "[$fix getName] new net from [$inverter getName]/Y to reserved_join/B"
close $channel

# SPARES USED
set channel [open $::env(CANCEL_USED) w]
puts $channel "# spare output_net inputs loads function"
puts $channel "[$nand getName] [$fix_n getName] A=[$reserved_net getName],B=[$kind_n getName]\
  [$inverter getName]/A NAND of in_reserved and the inverted kind bit 0"
puts $channel "[$inverter getName] [$fix getName] A=[$fix_n getName] reserved_join/B\
  in_reserved and not kind bit 0, into the format check"
close $channel
puts "cancel: [expr { 4 + [llength $tie_nets] }] nets to route"

write_def $::env(RESULTS_DIR)/6_0_cancel_edited.def
orfs_write_db $::env(RESULTS_DIR)/6_0_cancel_edited.odb
