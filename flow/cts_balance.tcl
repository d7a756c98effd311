# The tree builder balances each clock gate's subtree against the register
# tree with its own delay model, and left the gates' register groups about
# 50 ps apart at the slow corner, with every group tight inside itself. So
# each gate whose registers sit off the mean arrival is moved to the net of
# the ungated tree that brings them closest to it. A gate's own subtree
# delay stays as built, so the choice needs only the arrival at each net.
# The estimate here reads every group 24 to 30 ps later than the routed
# design does, the same for all, so the balance carries to sign-off.
set balance_scene slow
set balance_tolerance_ps 4.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scene_arrival { pin scene } {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals clk $scene] } {
    return ""
  }
  return [expr { 1e12 * [dict get $arrivals clk $scene] }]
}

proc iterm_arrival { iterm scene } {
  return [scene_arrival [sta::find_pin [$iterm getName]] $scene]
}

proc is_tree_buffer { inst } {
  return [expr { [string match BUF* [[$inst getMaster] getName]] \
    && ![string match macro_clock_* [$inst getName]] }]
}

# TREE NETS AND GATES
# Nets of the ungated tree are the tap candidates, and each gate on clk
# takes the flops below it as its group.
set tree_nets {}
set gates {}
set pending [list [[$block findBTerm clk] getNet]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_tree_buffer $inst] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend tree_nets $output
        lappend pending $output
      }
    } elseif { [string match ICG* [[$inst getMaster] getName]] \
        && [[$iterm getMTerm] getName] == "CLK" } {
      lappend gates $inst
    }
  }
}

proc group_pins { gate } {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match BUF* [$master getName]] } {
        # The tree builder leaves dummy loads with no output net
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [$master isSequential] && ![$master isBlock] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc mean_of { iterms scene } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [iterm_arrival $iterm $scene] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# Every flop on clk, gated or not, counts in the mean
set all_pins {}
foreach net [concat [list [[$block findBTerm clk] getNet]] $tree_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
        && ![string match ICG* [$master getName]] } {
      lappend all_pins $iterm
    }
  }
}
foreach gate $gates {
  set gate_pins($gate) [group_pins $gate]
  set all_pins [concat $all_pins $gate_pins($gate)]
}
puts "cts balance: [llength $gates] clock gates, [llength $tree_nets] tree nets, [llength $all_pins] flops on clk"

proc spread_line { iterms scene } {
  set times {}
  foreach iterm $iterms {
    lappend times [iterm_arrival $iterm $scene]
  }
  return [format "mean %.1f min %.1f max %.1f skew %.1f ps" [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]]
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

estimate_parasitics -placement
puts "cts balance: before, [spread_line $all_pins $balance_scene] at $balance_scene"

# MOVES
# The first pass moves the gates off the mean, and the later ones correct
# for the load that the moves put on the tree nets.
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set target [mean_of $all_pins $balance_scene]
  set net_arrivals {}
  foreach net $tree_nets {
    if { [llength [$net getITerms]] < 2 } {
      continue
    }
    lappend net_arrivals [list $net [iterm_arrival [$net getFirstOutput] $balance_scene]]
  }

  set moving {}
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set group_mean [mean_of $gate_pins($gate) $balance_scene]
    set gate_error($gate) [expr { $group_mean - $target }]
    if { abs($gate_error($gate)) <= $balance_tolerance_ps } {
      continue
    }
    lappend moving $gate
    set gate_best_net($gate) [$clock_pin getNet]
    set gate_best_error($gate) $gate_error($gate)

    # A net's arrival at its driver, the gate's own subtree delay, and
    # 0.1 ps for each um of new wire, rank the candidates
    set subtree [expr { $group_mean - [iterm_arrival $clock_pin $balance_scene] }]
    lassign [iterm_center $clock_pin] gate_x gate_y
    set scored {}
    foreach entry $net_arrivals {
      lassign $entry net time
      if { $net == $gate_best_net($gate) } {
        continue
      }
      set distance 1e12
      foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] x y
        set distance [expr { min($distance, abs($x - $gate_x) + abs($y - $gate_y)) }]
      }
      set distance [expr { double($distance) / $dbu }]
      lappend scored [list $net [expr { abs($time + $subtree + 0.1 * $distance - $target) + 0.1 * $distance }]]
    }
    set gate_trials($gate) [lrange [lsort -real -index 1 $scored] 0 2]
  }

  # Every moving gate tries its candidates at once, since each trial needs
  # new parasitics
  for { set trial 0 } { $trial < 3 } { incr trial } {
    foreach gate $moving {
      set net [lindex $gate_trials($gate) $trial 0]
      if { $net != "" } {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
      }
    }
    estimate_parasitics -placement
    foreach gate $moving {
      set trial_error [expr { [mean_of $gate_pins($gate) $balance_scene] - $target }]
      if { abs($trial_error) < abs($gate_best_error($gate)) } {
        set gate_best_error($gate) $trial_error
        set gate_best_net($gate) [[$gate findITerm CLK] getNet]
      }
    }
  }
  foreach gate $moving {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gate_best_net($gate)
    puts [format "cts balance: pass %d %s from %+.1f to %+.1f ps of the mean %.1f ps on %s" \
      $pass [$gate getName] $gate_error($gate) $gate_best_error($gate) $target [$gate_best_net($gate) getName]]
  }
}

# UNLOADED BUFFERS
# A tree buffer whose gates have all moved away drives nothing now
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] && ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0) } {
      puts "cts balance: [$inst getName] drives nothing and is removed"
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }
}
estimate_parasitics -placement
puts "cts balance: after, [spread_line $all_pins $balance_scene] at $balance_scene"
