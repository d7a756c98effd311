# SPARE ISLANDS ON THE RELEASE 1.2 DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source flow/clock_groups.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_error { message } {
  error "spares: $message"
}

proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

# START CELLS
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if { [string match spare_* [$inst getName]] } {
    spare_error "the start database already holds [$inst getName]"
  }
}

# BAND AND CHANNELS
# The band lies between the macro rows. A pin channel is a gap between two
# macros of one row, and its island stands on its centre line halfway in.
set core [$block getCoreArea]
set south {}
set north {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] == [$core yMin] } {
    lappend south [list [$box xMin] [$box xMax] [$box yMax]]
  } elseif { [$box yMax] == [$core yMax] } {
    lappend north [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
if { [llength $south] == 0 || [llength $north] == 0 } {
  spare_error "no macro rows along the south and north core edges"
}
set band_low [tcl::mathfunc::max {*}[lmap macro $south { lindex $macro 2 }]]
set band_high [tcl::mathfunc::min {*}[lmap macro $north { lindex $macro 2 }]]
puts "spares: band [um [$core xMin]] [um $band_low] [um [$core xMax]] [um $band_high]"

set channels {}
foreach row [list $south $north] side {south north} {
  set row [lsort -integer -index 0 $row]
  for { set index 1 } { $index < [llength $row] } { incr index } {
    set left [lindex $row [expr { $index - 1 }] 1]
    set right [lindex $row $index 0]
    if { $right - $left < 2 * $dbu } {
      continue
    }
    set x [expr { ($left + $right) / 2 }]
    set y [expr { $side == "south" ? ([$core yMin] + $band_low) / 2 : ([$core yMax] + $band_high) / 2 }]
    lappend channels [list $x $y]
    puts "spares: $side channel [um $left] to [um $right], island at [um $x] [um $y]"
  }
}

# ISLAND MAP
# Nine columns and three rows over the band. The outer rows stand 13.5 um
# inside the band's edges, where they reach the channel mouths as well as
# the band's corners. A centre that falls on a macro of the band or its halo
# moves to the nearer free edge.
set columns 9
set rows 3
set edge [expr { int(13.5 * $dbu) }]
set halo [expr { 2 * $dbu }]
set pitch_x [expr { double([$core xMax] - [$core xMin]) / $columns }]
set pitch_y [expr { double($band_high - $band_low - 2 * $edge) / ($rows - 1) }]
set centres {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    lappend centres [list [expr { int([$core xMin] + ($column + 0.5) * $pitch_x) }] \
      [expr { int($band_low + $edge + $row * $pitch_y) }]]
  }
}
lappend centres {*}$channels

proc clear_of_macros { x y } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x_low [expr { [$box xMin] - $::halo }]
    set x_high [expr { [$box xMax] + $::halo }]
    set y_low [expr { [$box yMin] - $::halo }]
    set y_high [expr { [$box yMax] + $::halo }]
    if { $x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high } {
      set y [expr { $y - $y_low < $y_high - $y ? $y_low - $::dbu : $y_high + $::dbu }]
    }
  }
  return [list $x $y]
}
set islands {}
set index 0
foreach centre $centres {
  lassign [clear_of_macros {*}$centre] x y
  lappend islands [list [format i%02d $index] $x $y]
  incr index
}
puts "spares: [llength $islands] islands, pitch [um $pitch_x] x [um $pitch_y] um in the band"

# CLK LEAVES
# Arrivals at the placement estimate before any spare is added. A spare
# flop takes the nearest leaf of the free-running register tree when its
# wire there keeps it inside this window, and the nearest gated leaf of clk
# that does otherwise. The 290 ungated flops stand in the middle of the
# band, so the west end and the channels take gated leaves. The wire costs
# about 0.35 ps per um at this estimate, and a leaf takes one spare flop
# only, because long wires on one leaf slow every flop on it. The macro
# clock nets run early on purpose and are never taken.
estimate_parasitics -placement
set leaves [dict create]
set start_arrivals {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set arrival [get_property [get_pins -of_objects $cell -filter "is_clock"] arrival_max_rise]
  lappend start_arrivals $arrival
  if { [string match macro_clock_* [$net getName]] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $leaves $name] } {
    dict set leaves $name [dict create net $net free [expr { [clock_group_of $inst] == "clk" }] \
      latest $arrival sinks {}]
  }
  dict with leaves $name {
    set latest [expr { max($latest, $arrival) }]
    lappend sinks [$inst getLocation]
  }
}
set window_low [tcl::mathfunc::min {*}$start_arrivals]
set window_high [tcl::mathfunc::max {*}$start_arrivals]
set free_count [llength [lmap name [dict keys $leaves] { expr { [dict get $leaves $name free] ? 1 : [continue] } }]]
puts [format "spares: clk window %.1f to %.1f ps at the placement estimate, %d leaves, %d of them ungated" \
  $window_low $window_high [dict size $leaves] $free_count]

set wire_cost 0.35
set clock_margin 5.0
set used_leaves [dict create]
proc choose_leaf { x y } {
  set best {}
  foreach name [dict keys $::leaves] {
    if { [dict exists $::used_leaves $name] } {
      continue
    }
    set distance 1e12
    foreach sink [dict get $::leaves $name sinks] {
      lassign $sink sink_x sink_y
      set distance [expr { min($distance, abs($sink_x - $x) + abs($sink_y - $y)) }]
    }
    set predicted [expr { [dict get $::leaves $name latest] + $::wire_cost * $distance / $::dbu }]
    if { $predicted > $::window_high - $::clock_margin } {
      continue
    }
    set rank [list [expr { [dict get $::leaves $name free] ? 0 : 1 }] $distance]
    if { $best == {} || [lindex $rank 0] < [lindex $best 0] \
        || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1]) } {
      set best [list {*}$rank $name $predicted]
    }
  }
  if { $best == {} } {
    spare_error "no clk leaf keeps a spare flop at [um $x] [um $y] inside the window"
  }
  lassign $best free distance name predicted
  dict set ::used_leaves $name 1
  puts [format "spares: leaf %s for the flop at %s %s, %s um, predicted %.1f ps" $name [um $x] [um $y] \
    [um $distance] $predicted]
  return [dict get $::leaves $name net]
}

# FILL
set fill_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr fill_count
  }
}
remove_fillers
puts "spares: $fill_count fill and decap cells removed"

# SPARE FLOP SITES
# SDFH has pins and obstructions on M2, where the start's wires run, and
# every start wire across them would have to move. So each spare flop
# takes the nearest free site within 4.5 um of its island whose M2 shapes
# clear every start wire on M2 by the M2 spacing, and is placed ahead of
# the other spares. Where no site is clear, it takes the one that the
# fewest start nets cross; the router's DRC passes then move those wires,
# and the nets are listed with this reason.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set flop_width [$flop_master getWidth]
set flop_height [$flop_master getHeight]
set search [expr { 9 * $dbu / 2 }]
set clearance 20
set flop_boxes {}
foreach mterm [$flop_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "M2" } {
        lappend flop_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach box [$flop_master getObstructions] {
  if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "M2" } {
    lappend flop_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $flop_boxes] == 0 } {
  spare_error "SDFHx1_ASAP7_75t_L has no M2 shapes, so the site search has nothing to check"
}

proc window_of { island } {
  lassign $island name x y
  set reach [expr { $::search + $::flop_width + $::flop_height }]
  return [list [expr { $x - $reach }] [expr { $y - $reach }] [expr { $x + $reach }] [expr { $y + $reach }]]
}

proc overlaps { a b } {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr { $a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top }]
}

# Start wires on M2 in each island's window
set m2_wires [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set windows [lmap island $islands { window_of $island }]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set boxes {}
      if { [$shape isVia] } {
        lassign [$shape getViaXY] via_x via_y
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "M2" } {
            lappend boxes [list [expr { $via_x + [$box xMin] }] [expr { $via_y + [$box yMin] }] \
              [expr { $via_x + [$box xMax] }] [expr { $via_y + [$box yMax] }]]
          }
        }
      } elseif { [[odb::dbWirePathShape_layer_get $path_shape] getName] == "M2" } {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        foreach window $windows island $islands {
          if { [overlaps $box $window] } {
            dict lappend m2_wires [lindex $island 0] [list $box [$net getName]]
          }
        }
      }
    }
  }
}

# Cells and rows in each window
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach window $windows island $islands {
    if { [overlaps $cell $window] } {
      dict lappend occupied [lindex $island 0] $cell
    }
  }
}

proc flop_site { island } {
  lassign $island name x y
  set wires [expr { [dict exists $::m2_wires $name] ? [dict get $::m2_wires $name] : {} }]
  set cells [expr { [dict exists $::occupied $name] ? [dict get $::occupied $name] : {} }]
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if { abs($row_y + $::flop_height / 2 - $y) > $::search } {
      continue
    }
    set band [list [$row_box xMin] [expr { $row_y - $::clearance }] [$row_box xMax] \
      [expr { $row_y + $::flop_height + $::clearance }]]
    set row_wires {}
    foreach wire $wires {
      if { [overlaps [lindex $wire 0] $band] } {
        lappend row_wires $wire
      }
    }
    set row_cells {}
    foreach cell $cells {
      if { [overlaps $cell $band] } {
        lappend row_cells $cell
      }
    }
    set site_width [[$row getSite] getWidth]
    set first [expr { [$row_box xMin] + max(0, ($x - $::search - [$row_box xMin]) / $site_width) * $site_width }]
    for { set site_x $first } { $site_x + $::flop_width <= min([$row_box xMax], $x + $::search) } \
        { incr site_x $site_width } {
      set footprint [list $site_x $row_y [expr { $site_x + $::flop_width }] [expr { $row_y + $::flop_height }]]
      set free 1
      foreach cell $row_cells {
        if { [overlaps $footprint $cell] } {
          set free 0
          break
        }
      }
      if { !$free } {
        continue
      }
      set blocking [dict create]
      foreach box $::flop_boxes {
        lassign $box left bottom right top
        if { [$row getOrient] == "MX" } {
          lassign [list [expr { $::flop_height - $top }] [expr { $::flop_height - $bottom }]] bottom top
        }
        set placed [list [expr { $site_x + $left - $::clearance }] [expr { $row_y + $bottom - $::clearance }] \
          [expr { $site_x + $right + $::clearance }] [expr { $row_y + $top + $::clearance }]]
        foreach wire $row_wires {
          if { [overlaps $placed [lindex $wire 0]] } {
            dict set blocking [lindex $wire 1] 1
          }
        }
      }
      set distance [expr { abs($site_x + $::flop_width / 2 - $x) + abs($row_y + $::flop_height / 2 - $y) }]
      lappend candidates [list [dict size $blocking] $distance $site_x $row_y [$row getOrient] [dict keys $blocking]]
    }
  }
  if { [llength $candidates] == 0 } {
    spare_error "no free site within [um $::search] um of island $name"
  }
  lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0] count distance site_x site_y \
    orient blocking
  return [list $site_x $site_y $orient $distance $blocking]
}

# SPARE MIX
# Type, master and the tie net of every input. NAND and AND-OR inputs sit
# high and the rest low, so that both tie cells carry load.
set mix {
  nand2 NAND2x1_ASAP7_75t_R hi
  nand2 NAND2x1_ASAP7_75t_R hi
  nor2 NOR2x1_ASAP7_75t_R lo
  inv INVx1_ASAP7_75t_R lo
  inv INVx1_ASAP7_75t_R lo
  ao22 AO22x1_ASAP7_75t_R hi
  oa21 OA21x2_ASAP7_75t_R lo
  xor2 XOR2x2_ASAP7_75t_R lo
  buf BUFx2_ASAP7_75t_R lo
  buf BUFx2_ASAP7_75t_L lo
  sdfh SDFHx1_ASAP7_75t_L lo
}

proc new_inst { master name x y } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell == "NULL" } {
    spare_error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

set spares {}
set ties {}
set changed_nets {}
set crossed [open $::env(SPARES_CROSSED) w]
foreach island $islands {
  lassign $island name x y
  set tie_high [new_inst TIEHIx1_ASAP7_75t_L spare_${name}_tiehi $x $y]
  set tie_low [new_inst TIELOx1_ASAP7_75t_L spare_${name}_tielo $x $y]
  set net_high [odb::dbNet_create $block spare_${name}_hi]
  set net_low [odb::dbNet_create $block spare_${name}_lo]
  [$tie_high findITerm H] connect $net_high
  [$tie_low findITerm L] connect $net_low
  lappend ties $tie_high $tie_low
  lappend changed_nets $net_high $net_low
  set counts [dict create]
  foreach { type master level } $mix {
    set number [expr { [dict exists $counts $type] ? [dict get $counts $type] : 0 }]
    dict set counts $type [expr { $number + 1 }]
    set spare [new_inst $master spare_${name}_${type}_$number $x $y]
    if { $type == "sdfh" } {
      lassign [flop_site $island] site_x site_y orient distance blocking
      $spare setOrient $orient
      $spare setLocation $site_x $site_y
      dict set start_status [$spare getName] PLACED
      puts "spares: [$spare getName] at [um $site_x] [um $site_y] $orient, [um $distance] um from its island,\
        [llength $blocking] start nets across its M2 shapes"
      foreach net_name $blocking {
        puts $crossed "$net_name M2 wire within [expr { $clearance }] nm of the M2 shapes of [$spare getName]"
      }
    }
    set tie_net [expr { $level == "hi" ? $net_high : $net_low }]
    foreach iterm [$spare getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] == "CLK" } {
        $iterm connect [choose_leaf $x $y]
      } else {
        $iterm connect $tie_net
      }
    }
    lappend spares $spare
  }
}
close $crossed
source flow/connect_supplies.tcl

# LEGALIZE
# Every start cell is locked while the detailed placer runs and gets its
# own status back after it, so only the new cells take free sites.
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] } {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

# CLOCK WINDOW
# The spare flops must arrive inside the start window, and the flops on
# their leaves must not widen it.
estimate_parasitics -placement
set leaf_nets {}
set spare_times {}
set late_start 0
set outside 0
foreach cell [all_registers -clock [get_clocks clk] -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set arrival [get_property [get_pins -of_objects $cell -filter "is_clock"] arrival_max_rise]
  if { ![string match spare_* [$inst getName]] } {
    set late_start [expr { max($late_start, $arrival) }]
    continue
  }
  lappend spare_times $arrival
  set leaf [[$inst findITerm CLK] getNet]
  lappend leaf_nets $leaf
  puts [format "spares: %s on %s at %.1f ps" [$inst getName] [$leaf getName] $arrival]
  if { $arrival < $window_low || $arrival > $window_high } {
    incr outside
  }
}
puts [format "spares: spare flops arrive from %.1f to %.1f ps, latest start flop %.1f ps" \
  [tcl::mathfunc::min {*}$spare_times] [tcl::mathfunc::max {*}$spare_times] $late_start]
if { $outside > 0 } {
  spare_error "$outside spare flops arrive outside the clk window"
}
if { $late_start > $window_high + 1.0 } {
  spare_error "the spare flops delay the latest start flop to [format %.1f $late_start] ps"
}
lappend changed_nets {*}$leaf_nets

# ISLAND SPREAD
set map [open $::env(SPARES_MAP) w]
puts $map "# island x_um y_um spread_um clock_leaf"
set widest 0
foreach island $islands {
  lassign $island name x y
  set spread 0
  set leaf ""
  foreach inst [$block getInsts] {
    if { ![string match spare_${name}_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    set spread [expr { max($spread, $distance) }]
    if { [string match *_sdfh_* [$inst getName]] } {
      set leaf [[[$inst findITerm CLK] getNet] getName]
    }
  }
  set widest [expr { max($widest, $spread) }]
  puts $map "$name [um $x] [um $y] [um $spread] $leaf"
}
close $map
puts "spares: [llength $spares] spares and [llength $ties] tie cells placed, widest island [um $widest] um"

# DONT TOUCH
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}

# HAND-OVER TO THE ROUTING SESSION
set list [open $::env(SPARES_NETS) w]
foreach net $changed_nets {
  puts $list [$net getName]
}
close $list
puts "spares: [llength $changed_nets] nets to route, [llength $leaf_nets] of them clk leaves"
write_def $::env(RESULTS_DIR)/6_0_spares_placed.def
orfs_write_db $::env(RESULTS_DIR)/6_0_spares_placed.odb
