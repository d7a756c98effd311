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
set spare_names [dict create]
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
    dict set spare_names $name $inst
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

# LIST OF USED SPARES
# A list that is given but names no spare fails, so that an empty or cut
# list cannot pass as a database without used spares.
set used_file [expr { [info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : "" }]
set used [dict create]
if { $used_file ne "" } {
  set text ""
  set readable 0
  if { ![file exists $used_file] } {
    fail "spare list $used_file is missing"
  } elseif { [catch { set channel [open $used_file r]; set text [read $channel]; close $channel } message] } {
    fail "spare list $used_file cannot be read: $message"
  } else {
    set readable 1
  }
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
      continue
    }

    # Instance, output net, inputs, loads and function
    set parsed [regexp {^([^ ,]+) ([^ ,]+) ([^ ]+) ([^ ]+) ([^ ].*)$} $line -> name net inputs loads function]
    set pins [dict create]
    set load_pins {}
    if { $parsed } {
      foreach item [split $inputs ,] {
        if { ![regexp {^([A-Za-z0-9_]+)=([^ ,=]+)$} $item -> pin pin_net] || [dict exists $pins $pin] } {
          set parsed 0
        } else {
          dict set pins $pin $pin_net
        }
      }
      foreach item [split $loads ,] {
        if { ![regexp {^[^ ,]+/[A-Za-z0-9_]+$} $item] || $item in $load_pins } {
          set parsed 0
        } else {
          lappend load_pins $item
        }
      }
    }
    if { !$parsed } {
      fail "spare list line $number does not parse: $line"
    } elseif { ![dict exists $spare_names $name] } {
      fail "spare list line $number names $name, which is not a spare"
    } elseif { [dict exists $used $name] } {
      fail "spare list line $number names $name again"
    } else {
      dict set used $name [dict create net $net inputs $pins loads $load_pins function $function]
    }
  }
  if { $readable && [dict size $used] == 0 } {
    fail "spare list $used_file names no spare"
  }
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
      if { [dict exists $used $name] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { ![signal_pin $iterm] } {
          continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] } {
          if { $net != "NULL" } {
            set others [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
            if { $others > 0 && $used_file eq "" } {
              fail "spare output $pin is loaded on net [$net getName] ($others other pins)"
            } elseif { $others > 0 } {
              fail "spare output $pin is loaded on net [$net getName] ($others other pins), and $name is not on the list of used spares"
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

# USED SPARE PINS
# Every signal pin of a used spare must be on the net that the list gives,
# and its output net must have exactly the listed loads.
dict for { name entry } $used {
  set inst [dict get $spare_names $name]
  set listed_inputs [dict get $entry inputs]
  set listed_net [dict get $entry net]
  foreach iterm [$inst getITerms] {
    if { ![signal_pin $iterm] } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin "$name/$pin_name"
    set net [$iterm getNet]
    set on [expr { $net == "NULL" ? "no net" : "net [$net getName]" }]
    if { [$iterm isOutputSignal] } {
      if { $net == "NULL" || [$net getName] ne $listed_net } {
        fail "used spare output $pin is on $on, the list gives $listed_net"
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        set other_name "[[$other getInst] getName]/[[$other getMTerm] getName]"
        if { $other_name ne $pin } {
          lappend loads $other_name
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
      }
      foreach load $loads {
        if { $load ni [dict get $entry loads] } {
          fail "used spare output $pin drives $load on net $listed_net, which the list does not give"
        }
      }
      foreach load [dict get $entry loads] {
        if { $load ni $loads } {
          fail "used spare output $pin does not drive $load on net $listed_net, which the list gives"
        }
      }
    } elseif { ![dict exists $listed_inputs $pin_name] } {
      fail "used spare input $pin is on $on and not on the list"
    } else {
      if { $net == "NULL" || [$net getName] ne [dict get $listed_inputs $pin_name] } {
        fail "used spare input $pin is on $on, the list gives [dict get $listed_inputs $pin_name]"
      }
      dict unset listed_inputs $pin_name
    }
  }
  foreach pin_name [dict keys $listed_inputs] {
    fail "used spare $name has no input $pin_name, which the list gives"
  }
}

# ISLANDS
# Place and spread of each island, and the points of its spares by type
set places [dict create]
set complete {}
set used_up {}
set header [format "%-8s %9s %9s %7s  %s  %s" island "x um" "y um" spread [join $types " "] ties]
if { $used_file ne "" } {
  append header "  used"
}
say $header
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

  # Free spares by type
  set counts {}
  set whole 1
  set island_used 0
  foreach type $types {
    if { ![dict exists $spares $island $type] } {
      fail "island $island lacks $type"
      set whole 0
      lappend counts [format "%[string length $type]s" -]
      continue
    }
    set points {}
    foreach inst [dict get $spares $island $type] {
      if { [dict exists $used [$inst getName]] } {
        incr island_used
      } else {
        lappend points [centre_of $inst]
      }
    }
    dict set places $island $type $points
    lappend counts [format "%[string length $type]d" [llength $points]]
    if { [llength $points] == 0 } {
      lappend used_up [list $island $type]
      set whole 0
    }
  }
  if { $whole } {
    lappend complete [list $island $centre_x $centre_y $spread]
  }
  set ties [expr { [dict exists $tie_cells $island] ? [dict size [dict get $tie_cells $island]] : 0 }]
  set row [format "%-8s %9.2f %9.2f %7.2f  %s  %4d" $island [um $centre_x] [um $centre_y] [um $spread] \
    [join $counts " "] $ties]
  if { $used_file ne "" } {
    append row [format "  %4d" $island_used]
  }
  say $row
}
foreach island [dict keys $tie_cells] {
  if { ![dict exists $spares $island] } {
    fail "island $island has tie cells and no spares"
  }
}

# USED SPARES
# An island whose last free spare of a type is used is no longer complete,
# which the reach below judges, so it is listed but does not fail.
if { $used_file ne "" } {
  say ""
  say [format "%-24s %-24s %s" "used spare" "output net" function]
  dict for { name entry } $used {
    say [format "%-24s %-24s %s" $name [dict get $entry net] [dict get $entry function]]
  }
  foreach entry $used_up {
    lassign $entry island type
    say "island $island has no free $type and is not complete"
  }
}

# REACH OF THE ISLANDS
# Manhattan distance between cell centres. The distance to an island is the
# largest over the types of the mix of the distance to its nearest free
# spare of that type. An island is at least its centre distance less its spread away,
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
if { $used_file ne "" } {
  say "used spares: [dict size $used], free spares: [expr { $spare_count - [dict size $used] }]"
}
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
