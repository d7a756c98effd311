# The macros get small trees of their own, hung on the register tree of
# clk at nets that clock them a set time ahead of the registers. The offset
# is sized at the fast corner, where a macro input needs 50 ps of hold,
# about 35 ps beyond the clock to output of the launching flop. The same
# buffers give about 57 ps at the slow corner, which the setup of the macro
# inputs pays.
#
# Each pin channel has one buffer beside its clock pins. The channel buffers
# of a macro row share a trunk, driven from beside the channel nearest the
# middle of the row, so that the long wire to the register tree carries only
# the trunk buffer's input. A macro outside the rows (the session macro)
# hangs on the register tree through its own buffer.
set ::macro_offset_ps 35.0
set ::macro_scene fast
set trunk_master BUFx16f_ASAP7_75t_L
set channel_master BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

# Clock arrival at a pin in the offset corner, in ps, as the port budgets
# take it. Arrivals are searched only on request, so slack is asked first.
proc macro_arrival { pin } {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals clk $::macro_scene] } {
    return ""
  }
  return [expr { 1e12 * [dict get $arrivals clk $::macro_scene] }]
}

proc mean_arrival { iterms } {
  set times {}
  foreach iterm $iterms {
    lappend times [macro_arrival [sta::find_pin [$iterm getName]]]
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc group_center { group } {
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [iterm_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
}

proc add_buffer { name master_name x y input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  if { $input_net != "NULL" } {
    [$buffer findITerm A] connect $input_net
  }
  return $buffer
}

proc output_net { buffer } {
  return [[$buffer findITerm Y] getNet]
}

# OPEN MACRO CLOCK PINS
set open_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    if { [$iterm getNet] == "NULL" } {
      lappend open_pins $iterm
    }
  }
}
if { [llength $open_pins] != 21 } {
  error "cts macros: [llength $open_pins] macro clock pins are open, expected 21"
}

# CHANNEL GROUPS
# Pins less than 12 um apart face the same channel
set groups {}
foreach iterm $open_pins {
  lassign [iterm_center $iterm] x y
  set placed 0
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    lassign [iterm_center [lindex $groups $index 0]] group_x group_y
    if { hypot($x - $group_x, $y - $group_y) < 12.0 * $dbu } {
      lset groups $index [concat [lindex $groups $index] [list $iterm]]
      set placed 1
      break
    }
  }
  if { !$placed } {
    lappend groups [list $iterm]
  }
}

# TRUNKS
# A group of two pins faces a channel of a macro row
foreach side {north south} {
  set trunk_x($side) ""
  set row_pins($side) {}
}
foreach group $groups {
  if { [llength $group] < 2 } {
    continue
  }
  lassign [group_center $group] x y
  set side [expr { $y > $middle_y ? "north" : "south" }]
  if { $trunk_x($side) == "" || abs($x - $middle_x) < abs($trunk_x($side) - $middle_x) } {
    set trunk_x($side) $x
    set trunk_y($side) $y
  }
}
set branches {}
foreach side {north south} {
  if { $trunk_x($side) == "" } {
    continue
  }
  set toward_band [expr { $side == "north" ? -2 * $dbu : 2 * $dbu }]
  set trunk($side) [add_buffer macro_clock_$side $trunk_master $trunk_x($side) \
    [expr { $trunk_y($side) + $toward_band }] NULL]
}

# CHANNEL BUFFERS
set index 0
foreach group $groups {
  lassign [group_center $group] x y
  set side [expr { $y > $middle_y ? "north" : "south" }]
  if { [llength $group] > 1 } {
    set buffer [add_buffer macro_clock_channel_$index $channel_master $x $y [output_net $trunk($side)]]
    set row_pins($side) [concat $row_pins($side) $group]
  } else {
    set buffer [add_buffer macro_clock_channel_$index $channel_master $x $y NULL]
    lappend branches [list $buffer $group]
  }
  foreach iterm $group {
    $iterm connect [output_net $buffer]
  }
  incr index
}
foreach side {north south} {
  if { [llength $row_pins($side)] > 0 } {
    lappend branches [list $trunk($side) $row_pins($side)]
  }
}
source [file join [file dirname [info script]] connect_supplies.tcl]

# TAPS
# Candidates are the ungated nets of the register tree. A first trial on
# the net nearest each branch measures the branch's delay, which ranks the
# candidates, and the best three are tried. The branches are tried
# together, since each trial needs new parasitics.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [string match macro_clock_* [$inst getName]] \
        || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" } {
      lappend tree_nets $output
      lappend pending $output
    }
  }
}
if { [llength $tree_nets] == 0 } {
  error "cts macros: no buffered tree on clk"
}

# Loading a tap net delays the registers behind it, so a second pass
# chooses again against the mean arrival with the first pass's taps on.
set branch_count [llength $branches]
foreach pass {1 2} {
  estimate_parasitics -placement
  set target [expr { [mean_clock_arrival clk $::macro_scene] - $::macro_offset_ps }]
  for { set branch 0 } { $branch < $branch_count } { incr branch } {
    [[lindex $branches $branch 0] findITerm A] disconnect
  }
  estimate_parasitics -placement
  set net_arrivals {}
  foreach net $tree_nets {
    set time [macro_arrival [sta::find_pin [[$net getFirstOutput] getName]]]
    if { $time != "" } {
      lappend net_arrivals [list $net $time]
    }
  }

  for { set branch 0 } { $branch < $branch_count } { incr branch } {
    lassign [iterm_center [[lindex $branches $branch 0] findITerm A]] head_x head_y
    set ranked {}
    foreach entry $net_arrivals {
      lassign $entry net time
      set distance 1e12
      foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] x y
        set distance [expr { min($distance, abs($x - $head_x) + abs($y - $head_y)) }]
      }
      lappend ranked [list $net $time [expr { double($distance) / $dbu }]]
    }
    set candidates($branch) $ranked
    set nearest [lindex [lsort -real -index 2 $ranked] 0]
    [[lindex $branches $branch 0] findITerm A] connect [lindex $nearest 0]
    set nearest_time($branch) [lindex $nearest 1]
  }
  estimate_parasitics -placement
  for { set branch 0 } { $branch < $branch_count } { incr branch } {
    set head [[lindex $branches $branch 0] findITerm A]
    set branch_delay [expr { [mean_arrival [lindex $branches $branch 1]] - $nearest_time($branch) }]
    $head disconnect

    # Each um of wire to the tap counts as 0.1 ps, so a far net wins only on time
    set scored {}
    foreach candidate $candidates($branch) {
      lassign $candidate net time distance
      lappend scored [list $net [expr { abs($time + $branch_delay - $target) + 0.1 * $distance }]]
    }
    set trials($branch) [lrange [lsort -real -index 1 $scored] 0 2]
    set best_error($branch) 1e9
  }
  for { set trial 0 } { $trial < 3 } { incr trial } {
    for { set branch 0 } { $branch < $branch_count } { incr branch } {
      set net [lindex $trials($branch) $trial 0]
      if { $net != "" } {
        [[lindex $branches $branch 0] findITerm A] connect $net
      }
    }
    estimate_parasitics -placement
    for { set branch 0 } { $branch < $branch_count } { incr branch } {
      set head [[lindex $branches $branch 0] findITerm A]
      if { [$head getNet] == "NULL" } {
        continue
      }
      set error [expr { [mean_arrival [lindex $branches $branch 1]] - $target }]
      if { abs($error) < abs($best_error($branch)) } {
        set best_error($branch) $error
        set best($branch) [$head getNet]
      }
      $head disconnect
    }
  }
  for { set branch 0 } { $branch < $branch_count } { incr branch } {
    [[lindex $branches $branch 0] findITerm A] connect $best($branch)
  }
}
for { set branch 0 } { $branch < $branch_count } { incr branch } {
  lassign [lindex $branches $branch] head pins
  puts [format "cts macros: %s on %s for %d macros, mean arrival %+.1f ps from the target %.1f ps at %s" \
    [$head getName] [$best($branch) getName] [llength $pins] $best_error($branch) $target $::macro_scene]
}
estimate_parasitics -placement
