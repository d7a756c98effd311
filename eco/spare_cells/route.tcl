# ROUTING OF THE SPARE NETS WITH EVERY OTHER WIRE HELD
# A scratch session from the placed DEF. The detailed router reroutes
# neighbours and clock trunks of a routed database, and neither FIXED wires
# nor dont_touch stop it, so every net that is not routed here is turned
# into a special net whose wires are special wires. The router then sees
# them as fixed shapes.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_spares_placed.def

set block [ord::get_db_block]
source $::env(SPARES_DIR)/violations.tcl

proc route_error { message } {
  error "spares: $message"
}


# NETS TO ROUTE
# The new tie nets and the clk leaves that gained a spare flop, and start
# nets released by name after an earlier pass
set routed [dict create]
foreach name [read_names $::env(SPARES_NETS)] {
  dict set routed $name changed
}
foreach name [read_names $::env(SPARES_RELEASED)] {
  dict set routed $name released
}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    route_error "no net $name in the placed database"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# HELD NETS
# The path iterator gives each wire's segments with their extensions and its
# vias. It skips the small RECT patches of a routed wire, so those are read
# from the DEF itself.
set patches [dict create]
set channel [open $::env(RESULTS_DIR)/6_0_spares_placed.def r]
set in_nets 0
set net_name ""
while { [gets $channel line] >= 0 } {
  if { !$in_nets } {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if { $line == "END NETS" } {
    break
  }
  if { [regexp {^\s+- (\S+)} $line -> net_name] } {
    continue
  }
  if { [string first RECT $line] < 0 } {
    continue
  }
  if { ![regexp {(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line -> layer x y left bottom right top] } {
    route_error "unread RECT line of $net_name: $line"
  }
  dict lappend patches $net_name [list $layer [expr { $x + $left }] [expr { $y + $bottom }] \
    [expr { $x + $right }] [expr { $y + $top }]]
}
close $channel

set tech [[ord::get_db] getTech]
set held 0
set held_shapes 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $routed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [odb::dbWirePathShape_layer_get $path_shape] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  if { [dict exists $patches [$net getName]] } {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer_name left bottom right top
      odb::dbSBox_create $swire [$tech findLayer $layer_name] $left $bottom $right $top NONE
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "spares: $held nets held as $held_shapes special shapes, [dict size $routed] nets to route"

# BLOCKAGES
# From the checks of earlier rounds, each on a spot where a routed wire came
# too near a held one. The router keeps its spacing from a blockage, so the
# marker itself is enough, and a wider one blocked pin access.
set blockage_count 0
if { [file exists $::env(SPARES_BLOCKAGES)] } {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $::env(SPARES_BLOCKAGES) r]
  while { [gets $channel line] >= 0 } {
    lassign [split $line] layer_name left bottom right top
    set layer [$tech findLayer $layer_name]
    if { $layer == "NULL" } {
      route_error "blockage on unknown layer $layer_name"
    }
    set widen 1
    odb::dbObstruction_create $block $layer [expr { round($left * $dbu) - $widen }] \
      [expr { round($bottom * $dbu) - $widen }] [expr { round($right * $dbu) + $widen }] \
      [expr { round($top * $dbu) + $widen }]
    incr blockage_count
  }
  close $channel
}
puts "spares: $blockage_count routing blockages from earlier checks"

# ROUTE
# A pass count of its own, so that a pass that meets held wires ends early
# and the nets it names can be released for the next round
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/spares_congestion.rpt -verbose

set round $::env(SPARES_ROUND)
set report_stem $::env(REPORTS_DIR)/spares_round${round}_drc
file delete {*}[glob -nocomplain ${report_stem}*]
set route_arguments [list -output_drc $report_stem.rpt -output_maze $::env(RESULTS_DIR)/spares_maze.log \
  -drc_report_iter_step 1 -droute_end_iter $::env(SPARES_ROUTE_PASSES) -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_arguments

# VIOLATIONS BY PASS
set pass_reports [lsort -dictionary [glob -nocomplain ${report_stem}.rpt-*.rpt]]
foreach path $pass_reports {
  regexp {rpt-(\d+)\.rpt$} $path -> pass
  set types [dict create]
  foreach violation [read_violations $path] {
    dict incr types [lindex $violation 0]
  }
  puts "spares: round $round pass $pass [llength [read_violations $path]] violations [dict get $types]"
}
if { ![file exists $report_stem.rpt] } {
  route_error "the router wrote no report $report_stem.rpt"
}

# RELEASE
# A violation against a held wire cannot be cleared by the router, since
# the held net is fixed. Such a net is released by name for the next round,
# which routes it again with the spare nets.
release_violations [read_violations $report_stem.rpt] $routed $round router

write_def $::env(RESULTS_DIR)/6_0_spares_routed.def
