set database $::env(SPARE_ODB)
set report_file $::env(SPARE_REPORT)
if { ![file exists $database] } {
  error "spare report: $database is missing"
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit 25.0
set share_low 1.0
set share_high 2.0
set failures {}
set lines {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc say { line } {
  lappend ::lines $line
  puts $line
}

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Physical-only cells (taps, fillers, decaps) have no signal pin
proc standard_cell { master } {
  if { [$master isBlock] || ![string match CORE* [$master getType]] } {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
      return 1
    }
  }
  return 0
}

proc signal_pin { iterm } {
  return [expr { [lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0 }]
}

# MIX OF AN ISLAND
# Each spare type with the master family that it must be of
set mix {nand2 NAND2 nor2 NOR2 inv INV ao22 AO22 oa21 OA21 xor2 XOR2 buf BUF sdfh SDFH}
set types [dict keys $mix]

# SPARE AND TIE CELLS
set spares [dict create]
set tie_cells [dict create]
set spare_count 0
set tie_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if { [regexp {^spare_(i[0-9][0-9])_tie(hi|lo)$} $name -> island level] } {
    if { ![string match TIE[string toupper $level]* $master_name] } {
      fail "$name is a $master_name, not a tie cell"
    }
    dict set tie_cells $island $level $inst
    incr tie_count
  } elseif { [regexp {^spare_(i[0-9][0-9])_([a-z0-9]+)_([0-9]+)$} $name -> island type] } {
    if { ![dict exists $mix $type] } {
      fail "$name is of unknown type $type"
      continue
    }
    if { ![string match [dict get $mix $type]* $master_name] } {
      fail "$name is a $master_name, not a [dict get $mix $type]"
    }
    set same_type [expr { [dict exists $spares $island $type] ? [dict get $spares $island $type] : {} }]
    dict set spares $island $type [linsert $same_type end $inst]
    incr spare_count
  } else {
    fail "$name is named as a spare but not as a spare type or tie cell of an island"
    continue
  }
  if { ![$inst isDoNotTouch] } {
    fail "$name has no dont_touch"
  }
  if { ![$inst isPlaced] } {
    fail "$name is not placed"
  }
}
if { $spare_count == 0 } {
  fail "no spare cells in $database"
}

# TIE NETS
set tie_nets [dict create]
foreach island [dict keys $spares] {
  foreach level {hi lo} {
    if { ![dict exists $tie_cells $island $level] } {
      fail "island $island has no tie$level cell"
      continue
    }
    set tie [dict get $tie_cells $island $level]
    set net "NULL"
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" } {
      fail "[$tie getName] drives no net"
    } else {
      dict lappend tie_nets $island [$net getName]
    }
  }
}

# CLK LEAF
# The net may feed register clock pins and the tree's dummy loads (cells
# whose outputs drive nothing) only, with at least one register that is not
# a spare, and must reach the clk port through buffers and clock gates
# alone, so that no inverter is above it.
proc register_clock_pin { iterm } {
  return [expr { [[$iterm getMTerm] getName] == "CLK" \
    && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] }]
}

proc dummy_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

proc clk_leaf_fault { net } {
  if { [string match macro_clock_* [$net getName]] } {
    return "is a macro clock net"
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]] } {
      continue
    }
    if { [register_clock_pin $iterm] } {
      incr registers
    } elseif { ![dummy_load [$iterm getInst]] } {
      return "also feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName], so it is not a leaf"
    }
  }
  if { $registers == 0 } {
    return "clocks no register of the design"
  }
  for { set depth 0 } { $depth < 100 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "clk" } {
        return ""
      }
      return "comes from port [$bterm getName], not clk"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return "has no driver on its way to clk"
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver findITerm CLK] getNet]
      if { $net == "NULL" } {
        return "is below [$driver getName], whose clock input is open"
      }
      continue
    }
    if { ![string match BUF* $master_name] } {
      return "is below [$driver getName] ($master_name)"
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return "is below [$driver getName], whose input is open"
    }
  }
  return "does not reach clk within 100 buffers"
}

# SPARE PINS
dict for { island by_type } $spares {
  set own_ties [expr { [dict exists $tie_nets $island] ? [dict get $tie_nets $island] : {} }]
  dict for { type insts } $by_type {
    foreach inst $insts {
      set name [$inst getName]
      foreach iterm [$inst getITerms] {
        if { ![signal_pin $iterm] } {
          continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] } {
          if { $net != "NULL" } {
            set others [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
            if { $others > 0 } {
              fail "spare output $pin is loaded on net [$net getName] ($others other pins)"
            }
          }
        } elseif { $type == "sdfh" && [[$iterm getMTerm] getName] == "CLK" } {
          if { $net == "NULL" } {
            fail "spare clock $pin is unconnected"
          } else {
            set fault [clk_leaf_fault $net]
            if { $fault != "" } {
              fail "spare clock $pin is on net [$net getName], which $fault"
            }
          }
        } elseif { $net == "NULL" } {
          fail "spare input $pin is unconnected"
        } elseif { [lsearch -exact $own_ties [$net getName]] < 0 } {
          fail "spare input $pin is on net [$net getName], not a tie net of island $island"
        }
      }
    }
  }
}

# ISLANDS
# Place and spread of each island, and the points of its spares by type
set places [dict create]
set complete {}
say [format "%-8s %9s %9s %7s  %s  %s" island "x um" "y um" spread [join $types " "] ties]
foreach island [lsort [dict keys $spares]] {
  set cells {}
  dict for { type insts } [dict get $spares $island] {
    lappend cells {*}$insts
  }
  if { [dict exists $tie_cells $island] } {
    lappend cells {*}[dict values [dict get $tie_cells $island]]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [centre_of $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set centre_x [expr { $sum_x / [llength $cells] }]
  set centre_y [expr { $sum_y / [llength $cells] }]
  set spread 0.0
  foreach inst $cells {
    lassign [centre_of $inst] x y
    set spread [expr { max($spread, abs($x - $centre_x) + abs($y - $centre_y)) }]
  }

  set counts {}
  set whole 1
  foreach type $types {
    if { [dict exists $spares $island $type] } {
      set insts [dict get $spares $island $type]
      set points {}
      foreach inst $insts {
        lappend points [centre_of $inst]
      }
      dict set places $island $type $points
      lappend counts [format "%[string length $type]d" [llength $insts]]
    } else {
      fail "island $island lacks $type"
      set whole 0
      lappend counts [format "%[string length $type]s" -]
    }
  }
  if { $whole } {
    lappend complete [list $island $centre_x $centre_y $spread]
  }
  set ties [expr { [dict exists $tie_cells $island] ? [dict size [dict get $tie_cells $island]] : 0 }]
  say [format "%-8s %9.2f %9.2f %7.2f  %s  %4d" $island [um $centre_x] [um $centre_y] [um $spread] \
    [join $counts " "] $ties]
}
foreach island [dict keys $tie_cells] {
  if { ![dict exists $spares $island] } {
    fail "island $island has tie cells and no spares"
  }
}

# REACH OF THE ISLANDS
# Manhattan distance between cell centres. The distance to an island is the
# largest over the types of the mix of the distance to its nearest spare of
# that type. An island is at least its centre distance less its spread away,
# which cuts the search.
proc island_distance { x y island } {
  set distance 0
  dict for { type points } [dict get $::places $island] {
    set nearest ""
    foreach point $points {
      lassign $point spare_x spare_y
      set d [expr { abs($x - $spare_x) + abs($y - $spare_y) }]
      if { $nearest == "" || $d < $nearest } {
        set nearest $d
      }
    }
    set distance [expr { max($distance, $nearest) }]
  }
  return $distance
}

proc reach { x y } {
  set order {}
  foreach entry $::complete {
    lassign $entry island centre_x centre_y spread
    lappend order [list [expr { abs($x - $centre_x) + abs($y - $centre_y) - $spread }] $island]
  }
  set best ""
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry bound island
    if { $best != "" && $bound >= $best } {
      break
    }
    set d [island_distance $x $y $island]
    if { $best == "" || $d < $best } {
      set best $d
    }
  }
  return $best
}

set limit [expr { round($reach_limit * $dbu) }]
set cell_count 0
set largest -1
set farthest ""
set beyond 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || ![$inst isPlaced] || ![standard_cell [$inst getMaster]] } {
    continue
  }
  incr cell_count
  if { [llength $complete] == 0 } {
    continue
  }
  lassign [centre_of $inst] x y
  set d [reach $x $y]
  if { $d > $largest } {
    set largest $d
    set farthest [$inst getName]
  }
  if { $d > $limit } {
    incr beyond
    if { $beyond <= 20 } {
      fail [format "%s at (%.2f, %.2f) is %.2f um from the nearest complete island" \
        [$inst getName] [um $x] [um $y] [um $d]]
    }
  }
}
if { $beyond > 20 } {
  fail "[expr { $beyond - 20 }] more standard cells are farther than $reach_limit um from a complete island"
}
if { $spare_count > 0 && [llength $complete] == 0 } {
  fail "no complete island"
}
if { $cell_count == 0 } {
  fail "no standard cells in $database"
}

# SUMMARY
say ""
if { $largest >= 0 } {
  say [format "largest distance to a complete island: %.2f um (%s), limit %.1f um" \
    [um $largest] $farthest $reach_limit]
}
say "islands: [dict size $spares], complete: [llength $complete]"
say "spare cells: $spare_count"
say "tie cells: $tie_count"
say "other standard cells: $cell_count"
if { $cell_count > 0 } {
  set share [expr { 100.0 * $spare_count / $cell_count }]
  say [format "spares as a share of the other standard cells: %.2f %% (target %.0f %% to %.0f %%)" \
    $share $share_low $share_high]
  if { $spare_count > 0 && ($share < $share_low || $share > $share_high) } {
    fail [format "spares are %.2f %% of the other standard cells, outside %.0f %% to %.0f %%" \
      $share $share_low $share_high]
  }
}

foreach failure $failures {
  lappend lines "FAIL: $failure"
}
set channel [open $report_file w]
puts $channel [join $lines "\n"]
if { [llength $failures] > 0 } {
  puts $channel "SPARE REPORT FAIL"
  close $channel
  error "spare report: [llength $failures] failures"
}
puts $channel "SPARE REPORT PASS"
close $channel
puts "SPARE REPORT PASS"
