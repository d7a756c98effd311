source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set g [floorplan_geometry]
set dbu [dict get $g dbu]
set halo [dict get $g halo]

proc find_macro { master_name pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "macros: [llength $found] instances of $master_name match $pattern, expected 1"
  }
  return [lindex $found 0]
}

proc um_to_dbu { value } {
  return [expr { round($value * [dict get $::macro_geometry dbu]) }]
}
set ::macro_geometry $g

# Fakeram signal pins sit on M4 at 0.060 + 0.288k um from the macro origin.
# M4 tracks start at 0.012 with a pitch of 0.048, so a macro is on track when
# its y is a multiple of 0.048 um.
proc track_below { y } {
  return [expr { floor($y / 0.048 + 1e-9) * 0.048 }]
}

proc track_above { y } {
  return [expr { ceil($y / 0.048 - 1e-9) * 0.048 }]
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ROWS
# Each row holds five banks west to east. The two halves of a bank face one
# pin channel (west half MY, east half R0), and banks stand back to back.
set north_row {
  {fakeram7_256x32 {^u_limit0[./]}} {fakeram7_256x32 {^u_limit1[./]}}
  {fakeram_256x64 {^u_trader0_lo[./]}} {fakeram_256x64 {^u_trader0_hi[./]}}
  {fakeram_256x64 {^u_trader1_lo[./]}} {fakeram_256x64 {^u_trader1_hi[./]}}
  {fakeram_256x64 {^u_trader2_lo[./]}} {fakeram_256x64 {^u_trader2_hi[./]}}
  {fakeram_256x64 {^u_trader3_lo[./]}} {fakeram_256x64 {^u_trader3_hi[./]}}
}
set south_row {
  {fakeram7_256x32 {^u_limit2[./]}} {fakeram7_256x32 {^u_limit3[./]}}
  {fakeram_256x64 {^u_firm0_lo[./]}} {fakeram_256x64 {^u_firm0_hi[./]}}
  {fakeram_256x64 {^u_firm1_lo[./]}} {fakeram_256x64 {^u_firm1_hi[./]}}
  {fakeram_256x64 {^u_firm2_lo[./]}} {fakeram_256x64 {^u_firm2_hi[./]}}
  {fakeram_256x64 {^u_firm3_lo[./]}} {fakeram_256x64 {^u_firm3_hi[./]}}
}

set core_lx [dict get $g core_lx]
set core_ux [dict get $g core_ux]
set row_height [dict get $g row_height]
set channels {}

foreach row [list north south] {
  set insts {}
  set macro_width 0.0
  foreach entry [set ${row}_row] {
    set inst [find_macro {*}$entry]
    lappend insts $inst
    set macro_width [expr { $macro_width + double([[$inst getMaster] getWidth]) / $dbu }]
  }

  # Channel width from the rest of the row, on the 0.054 um site grid
  set bank_count [expr { [llength $insts] / 2 }]
  set channel [expr { floor(($core_ux - $core_lx - $macro_width) / $bank_count / 0.054) * 0.054 }]
  if { $channel < 2 * $halo + 1.0 } {
    error "macros: $row row channels are [format %.2f $channel] um, too narrow for two halos"
  }

  if { $row == "north" } {
    set y [track_below [expr { [dict get $g core_uy] - $row_height }]]
  } else {
    set y [track_above [dict get $g core_ly]]
  }

  set x $core_lx
  for { set bank 0 } { $bank < $bank_count } { incr bank } {
    set west [lindex $insts [expr { 2 * $bank }]]
    set east [lindex $insts [expr { 2 * $bank + 1 }]]
    set west_width [expr { double([[$west getMaster] getWidth]) / $dbu }]
    set east_width [expr { double([[$east getMaster] getWidth]) / $dbu }]

    # The last bank takes the rounding remainder so the row ends flush east
    if { $bank == $bank_count - 1 } {
      set east_x [expr { $core_ux - $east_width }]
    } else {
      set east_x [expr { $x + $west_width + $channel }]
    }
    place_at $west $x $y MY
    place_at $east $east_x $y R0
    lappend channels [list [expr { $x + $west_width }] $y $east_x [expr { $y + $row_height }]]
    set x [expr { $east_x + $east_width }]
  }
  puts [format "macros: %s row at y %.3f, channels %.3f um" $row $y $channel]
}

# SESSION MACRO
# Flush with the west edge and mirrored, so its pins face the ingress logic
set session [find_macro fakeram7_64x28 {^u_session_ram[./]}]
place_at $session [dict get $g session_lx] [track_below [dict get $g session_ly]] MY

# HALOS
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set margin [um_to_dbu $halo]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}

# PIN CHANNELS
# Soft blockages keep global placement out of each channel, which leaves
# room for pin escape and the hold buffers of the macro inputs.
foreach channel $channels {
  lassign $channel lx ly ux uy
  set blockage [odb::dbBlockage_create $block [um_to_dbu $lx] [um_to_dbu $ly] \
    [um_to_dbu $ux] [um_to_dbu $uy]]
  $blockage setSoft
}
puts "macros: [llength $channels] pin channels blocked for global placement"
