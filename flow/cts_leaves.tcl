# The tree builder hangs the registers of a gated group on the leaves of an
# H-tree laid over the group's bounding box, and where the group's flops
# lie in a long row a leaf net can span up to 98 um (u_ingress.dc_clk). A
# leaf whose register pins span more than leaf_span_um is split along its
# longer side, and the half farther from the leaf buffer gets a buffer of
# its own, of the same master and on the same input net, at the half's
# centre. The halves are split again until each lies within the span. Each
# new buffer loads the net above, so at 40 um the 14 splits spread the
# dc_clk group by 27 ps; at 60 um only the longest leaves are split.
set leaf_span_um 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc register_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [string match BUF* [$master getName]] \
        || [string match ICG* [$master getName]] } {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

proc pin_span { pins } {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [list $dx $dy]
}

# LEAVES
set pending {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [leaf_driver $net]
  if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] \
      || [string match macro_clock_* [$driver getName]] } {
    continue
  }
  if { [llength [register_pins $net]] > 1 } {
    lappend pending $net
  }
}

# SPLITS
set splits 0
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set pins [register_pins $net]
  lassign [pin_span $pins] dx dy
  if { [llength $pins] < 2 || max($dx, $dy) <= $leaf_span_um * $dbu } {
    continue
  }

  # Pins in order along the longer side, the half away from the buffer moves
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set ordered [lsort -command [list apply {{axis a b} {
    expr { [lindex [pin_center $a] $axis] - [lindex [pin_center $b] $axis] }
  }} $axis] $pins]
  set driver [leaf_driver $net]
  set driver_at [lindex [pin_center [$driver findITerm Y]] $axis]
  set half [expr { [llength $ordered] / 2 }]
  set low [lrange $ordered 0 [expr { $half - 1 }]]
  set high [lrange $ordered $half end]
  set low_end [lindex [pin_center [lindex $low 0]] $axis]
  set high_end [lindex [pin_center [lindex $high end]] $axis]
  set moved [expr { abs($high_end - $driver_at) >= abs($driver_at - $low_end) ? $high : $low }]

  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $moved] }]
  set y [expr { $sum_y / [llength $moved] }]

  set master [$driver getMaster]
  set name "clkbuf_split_$splits"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "cts leaves: %s split, %.1f um, %d of %d pins to %s" [$net getName] \
    [expr { max($dx, $dy) / double($dbu) }] [llength $moved] [llength $pins] $name]
  incr splits
  lappend pending $net $output
}
puts "cts leaves: $splits buffers added"
