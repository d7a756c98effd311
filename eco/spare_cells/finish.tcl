# SPARE STAGE: FILL, CHECKS AND CHAIN LIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_spares_spliced.def
source flow/clock_groups.tcl

set block [ord::get_db_block]

proc spare_error { message } {
  error "spares: $message"
}

# DONT TOUCH
# The DEF round trip drops dont_touch, so every spare and tie cell gets it
# again here.
set spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "spares: dont_touch set again on $spares spare and tie cells"

# FILL
filler_placement $::env(FILL_CELLS)
source flow/connect_supplies.tcl
check_placement -verbose
set fill_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr fill_count
  }
}
puts "spares: $fill_count fill and decap cells"

# CHAIN TRACE
# As in the release 1.2 stage, from each scan input flop by flop. A spare
# flop has its D, SI and SE on tie nets, so it is set aside and counted,
# and every other scan flop must be on a chain.
proc on_tie_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] }]
}

proc spare_flop { inst } {
  if { ![string match spare_* [$inst getName]] } {
    return 0
  }
  foreach pin {D SI SE} {
    if { ![on_tie_net [$inst findITerm $pin]] } {
      return 0
    }
  }
  return 1
}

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
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [reaches_port [$output getNet] $port_name [expr { $depth - 1 }]] } {
          return 1
        }
      }
    }
  }
  return 0
}

set next [dict create]
set firsts [dict create]
set count 0
set set_aside 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [spare_flop $inst] } {
    incr set_aside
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
    spare_error "[$inst getName] takes SI from neither a scan flop nor a scan port"
  }
  if { [dict exists $next [$source getName]] } {
    spare_error "[$source getName] drives two scan inputs"
  }
  dict set next [$source getName] $inst
}
puts "spares: $set_aside scan flops set aside as spares"

set report [open $::env(SPARES_CHAINS) w]
puts $report "# chain clock scan_in scan_out length polarity"
puts $report "# Each stage inverts (SDFH QN). Flops follow in shift order from scan_in."
set total 0
for { set index 0 } { $index < 9 } { incr index } {
  if { ![dict exists $firsts $index] } {
    spare_error "no flop takes scan_in\[$index\]"
  }
  set inst [dict get $firsts $index]
  set flops [list $inst]
  while { [dict exists $next [$inst getName]] } {
    set inst [dict get $next [$inst getName]]
    lappend flops $inst
  }
  if { ![reaches_port [[$inst findITerm QN] getNet] "scan_out\[$index\]" 8] } {
    spare_error "chain $index ends at [$inst getName], which does not drive scan_out\[$index\]"
  }
  set length [llength $flops]
  set clock_name [expr { $index < 8 ? "clk" : "rp_clk" }]
  set polarity [expr { $length % 2 == 0 ? "true" : "inverted" }]
  puts $report "chain $index $clock_name scan_in\[$index\] scan_out\[$index\] $length $polarity"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  puts "spares: chain $index on $clock_name, $length flops"
  incr total $length
}
close $report
if { $total != $count } {
  spare_error "the chains hold $total of $count scan flops"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
