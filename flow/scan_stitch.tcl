# SCAN CHAINS
# Eight chains on clk and one on rp_clk, stitched after global placement by
# clock group and, inside each group, by location. SDFH has only QN, so
# every stage inverts: SI of each flop takes QN of the one before, and
# scan_out takes QN of the last.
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

# CLOCK GROUPS
# The flops behind one clock gate share a subtree of the clock tree, and the
# flops on the clock itself share the ungated tree, so their clock arrivals
# lie close together, while the groups' means lie up to some tens of ps
# apart. A link between two groups carries that skew as hold at FF, and
# hold repair pads it with buffers. So each chain runs through one group
# after another, and a link crosses groups only where a group ends.
source [file join [file dirname [info script]] clock_groups.tcl]

proc clock_group { inst } {
  set group [clock_group_of $inst]
  if { $group == "" } {
    error "scan stitch: [$inst getName] has no clock gate or clock port above it"
  }
  return $group
}

proc distance { a b } {
  return [expr { abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2]) }]
}

# A path through a group's flops by nearest neighbour, from the flop nearest
# to the point where the chain stands
proc order_group { located from } {
  set order {}
  set here $from
  while { [llength $located] > 0 } {
    set best 0
    set best_distance [distance $here [lindex $located 0]]
    for { set index 1 } { $index < [llength $located] } { incr index } {
      set this_distance [distance $here [lindex $located $index]]
      if { $this_distance < $best_distance } {
        set best $index
        set best_distance $this_distance
      }
    }
    set here [lindex $located $best]
    lappend order $here
    set located [lreplace $located $best $best]
  }
  return $order
}

# All flops of one clock in shift order: the groups from west to east by
# the centre of their flops, each group as one path. Returns entries of
# {inst x y group}.
proc group_sequence { flops } {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_group $inst] [concat [list $inst] [location $inst]]
  }
  set centres {}
  dict for { name located } $groups {
    set x 0
    set y 0
    foreach entry $located {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set count [llength $located]
    lappend centres [list $name [expr { $x / $count }] [expr { $y / $count }]]
  }
  set sequence {}
  set here {start 0 0}
  foreach centre [lsort -integer -index 1 $centres] {
    set name [lindex $centre 0]
    foreach entry [order_group [dict get $groups $name] $here] {
      lappend sequence [concat $entry [list $name]]
      set here $entry
    }
  }
  return $sequence
}

# Move a synchronizer flop off the end of a chain
proc end_off_synchronizer { order } {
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

# Chains cut from a sequence, in equal counts
proc cut_chains { sequence first_index count clock_name } {
  set chains {}
  set total [llength $sequence]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set order {}
    foreach entry [lrange $sequence $first $last] {
      lappend order [lindex $entry 0]
    }
    lappend chains [list [expr { $first_index + $chain }] $clock_name [end_off_synchronizer $order]]
  }
  return $chains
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
# The clk flops in group order are cut into eight chains of equal count,
# and the rp_clk flops form the ninth
set chains [concat [cut_chains [group_sequence $clk_flops] 0 8 clk] \
  [cut_chains [group_sequence $rp_flops] 8 1 rp_clk]]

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
  set crossings 0
  for { set position 1 } { $position < $length } { incr position } {
    if { [clock_group [lindex $order $position]] != [clock_group [lindex $order [expr { $position - 1 }]]] } {
      incr crossings
    }
  }
  set polarity [expr { $length % 2 == 0 ? "true" : "inverted" }]
  puts $report "chain $index $clock_name scan_in\[$index\] scan_out\[$index\] $length $polarity"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan stitch: chain $index on $clock_name, $length flops, $crossings links between clock groups"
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
