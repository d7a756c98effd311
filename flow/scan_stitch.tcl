# SCAN CHAINS
# Eight chains on clk and one on rp_clk, stitched by location after global
# placement. SDFH has only QN, so every stage inverts: SI of each flop takes
# QN of the one before, and scan_out takes QN of the last.
set block [ord::get_db_block]

# Flops of rg_sync and rg_reset_sync instances never end a chain, so no
# synchronizer's first stage drives a scan output
set ::sync_pattern {(^|[./])u_[a-z_]*sync[./]}

proc domain_flops { clock_name } {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Up the west half of a group and back down the east half, so that both
# ends of the chain lie near its scan pins on the south edge
proc order_chain { flops } {
  set located {}
  foreach inst $flops {
    lappend located [concat [list $inst] [location $inst]]
  }
  set by_x [lsort -integer -index 1 $located]
  set half [expr { [llength $by_x] / 2 }]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }

  # Move a synchronizer flop off the end
  set last [expr { [llength $order] - 1 }]
  set swap $last
  while { $swap >= 0 && [regexp $::sync_pattern [[lindex $order $swap] getName]] } {
    incr swap -1
  }
  if { $swap < 0 } {
    error "scan stitch: a chain holds only synchronizer flops"
  }
  if { $swap != $last } {
    set keep [lindex $order $swap]
    set order [lreplace $order $swap $swap]
    lappend order $keep
  }
  return $order
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The port net, or the net behind the input buffer that buffer_ports added
proc scan_in_net { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      foreach iterm [$buffer getITerms] {
        if { [$iterm isOutputSignal] } {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# scan_out is tied low in the RTL. The tie cell, or the input of the output
# buffer in front of the port, moves to the chain's last QN.
proc drive_scan_out { port_name net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set sink $bterm
  if { $port_net != "NULL" } {
    set driver [$port_net getFirstOutput]
    if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] } {
          set sink $iterm
        }
      }
    }
  }
  set old_net [$sink getNet]
  if { $old_net != "NULL" } {
    set tie [$old_net getFirstOutput]
    if { $tie == "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]] } {
      error "scan stitch: $port_name is driven by logic, not a tie cell"
    }
    $sink disconnect
    if { [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $sink connect $net
}

# DOMAINS
set clk_flops [domain_flops clk]
set rp_flops [domain_flops rp_clk]
set all_scan 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr all_scan
  }
}
if { [llength $clk_flops] + [llength $rp_flops] != $all_scan } {
  error "scan stitch: $all_scan scan flops, but clk has [llength $clk_flops] and rp_clk [llength $rp_flops]"
}

# PARTITION
# clk flops are cut into eight groups of equal count by x, one per chain
set located {}
foreach inst $clk_flops {
  lappend located [concat [list $inst] [location $inst]]
}
set by_x [lsort -integer -index 1 $located]
set chains {}
set count [llength $by_x]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set first [expr { $chain * $count / 8 }]
  set last [expr { ($chain + 1) * $count / 8 - 1 }]
  set group {}
  foreach entry [lrange $by_x $first $last] {
    lappend group [lindex $entry 0]
  }
  lappend chains [list $chain clk [order_chain $group]]
}
lappend chains [list 8 rp_clk [order_chain $rp_flops]]

# STITCH
set report [open $::env(WORK_HOME)/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length polarity"
puts $report "# Each stage inverts (SDFH QN). Flops follow in shift order from scan_in."
foreach chain $chains {
  lassign $chain index clock_name order
  set net [scan_in_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  drive_scan_out "scan_out\[$index\]" $net

  set length [llength $order]
  set polarity [expr { $length % 2 == 0 ? "true" : "inverted" }]
  puts $report "chain $index $clock_name scan_in\[$index\] scan_out\[$index\] $length $polarity"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan stitch: chain $index on $clock_name, $length flops"
}
close $report

# PORT BUFFERS
# The scan ports were unconnected or tied when the flow buffered the ports,
# so each gets its own buffer here, beside its pin, unless one is there.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

proc place_beside_pin { inst bterm } {
  set core [[ord::get_db_block] getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - 2000, ([$pin xMin] + [$pin xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - 2000, ([$pin yMin] + [$pin yMax]) / 2)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc single_buffer { iterms } {
  if { [llength $iterms] != 1 } {
    return 0
  }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

set added 0
for { set index 0 } { $index < 9 } { incr index } {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if { ![single_buffer [$net getITerms]] } {
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$index"]
    set inner [odb::dbNet_create $block "scan_in_buffered_$index"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    place_beside_pin $buffer $bterm
    incr added
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if { [llength [$net getITerms]] != 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
    set outer [odb::dbNet_create $block "scan_out_buffered_$index"]
    $bterm disconnect
    $bterm connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
    place_beside_pin $buffer $bterm
    incr added
  }
}
puts "scan stitch: $added scan port buffers added"

source [file join [file dirname [info script]] connect_supplies.tcl]
