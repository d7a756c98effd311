source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set g [floorplan_geometry]
set core_width [expr { [dict get $g core_ux] - [dict get $g core_lx] }]

proc spread_pins { names layer edge from to } {
  set count [llength $names]
  set step [expr { ($to - $from) / max($count, 1) }]
  set die_ux [dict get $::pin_geometry die_ux]
  set die_uy [dict get $::pin_geometry die_uy]
  set index 0
  foreach name $names {
    set along [expr { $from + ($index + 0.5) * $step }]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_ux $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_uy] }
    }
    if { $edge == "west" || $edge == "east" } {
      set size {0.2 0.024}
    } else {
      set size {0.024 0.2}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
set ::pin_geometry $g

# GATEWAY, WEST
# Over the band above the session macro, where the ingress flops stand
spread_pins [ports_by_prefix gw_] M4 west \
  [expr { [dict get $g session_uy] + 3.0 }] [expr { [dict get $g band_uy] - 1.0 }]

# VERDICTS AND CANCELS, EAST
spread_pins [ports_by_prefix {vd_ cx_}] M4 east \
  [expr { [dict get $g band_ly] + 1.0 }] [expr { [dict get $g band_uy] - 1.0 }]

# REGISTER PORT, NORTH
# On M5 over the east half of the north row, above the register port logic
spread_pins [ports_by_prefix rp_] M5 north \
  [expr { [dict get $g core_lx] + 0.5 * $core_width }] [expr { [dict get $g core_ux] - 4.0 }]

# CLOCK, RESET AND TEST, SOUTH
# Each clk chain has its scan pins under its eighth of the core, the rp_clk
# chain under the east end, and clk with the controls in the middle.
set middle [expr { [dict get $g core_lx] + 0.5 * $core_width }]
spread_pins [ports_by_prefix {rst_n clk scan_en test_mode}] M5 south \
  [expr { $middle - 3.0 }] [expr { $middle + 3.0 }]

for { set chain 0 } { $chain < 9 } { incr chain } {
  if { $chain < 8 } {
    set center [expr { [dict get $g core_lx] + ($chain + 0.5) * $core_width / 8.0 }]
  } else {
    set center [expr { [dict get $g core_ux] - 8.0 }]
  }
  spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 south \
    [expr { $center - 1.0 }] [expr { $center + 1.0 }]
}

# LOCK
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    lappend unplaced [$bterm getName]
  }
  foreach bpin $bpins {
    $bpin setPlacementStatus LOCKED
  }
}
if { [llength $unplaced] > 0 } {
  error "pins: no side for [join $unplaced { }]"
}
puts "pins: [llength [$block getBTerms]] ports placed and locked"
