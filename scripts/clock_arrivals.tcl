# Clock arrivals at the flops of clk and rp_clk at one corner, in a session
# that loads that corner alone, so the fast corner gets its own delays and
# its own parasitics: CLOCK_ODB with its SPEF (CLOCK_SPEF), the func SDC and
# one of the run-time Liberty lists of the hand-off checks (CLOCK_LIBERTY,
# named by CLOCK_CORNER). The arrivals are the late ones (rise, with the
# SDC's derate), at the clock pins of the flops; macro clock pins are left
# out, as in the targets script. It reports, and judges nothing: the skew
# and insertion targets are the targets script's, at the slow corner.
foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_LIBERTY CLOCK_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "clock arrivals: $name is not set"
  }
}
foreach input [list $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $::env(CLOCK_LIBERTY)] {
  if { ![file exists $input] } {
    error "clock arrivals: $input is missing"
  }
}
source [file join [file dirname [info script]] routed_session.tcl]
load_routed_session "clock arrivals" $::env(CLOCK_LIBERTY) $::env(CLOCK_ODB) $::env(CLOCK_SPEF) func
set_propagated_clock [all_clocks]

set lines {}
foreach clock_name {clk rp_clk} {
  set arrivals {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if { ![string is double -strict $arrival] } {
        error "clock arrivals: no arrival at [get_full_name $pin]"
      }
      lappend arrivals $arrival
    }
  }
  set count [llength $arrivals]
  if { $count == 0 } {
    error "clock arrivals: no flop clock pin on $clock_name"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / $count }]
  lappend lines [format "%-7s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $::env(CLOCK_CORNER) $clock_name \
    $count $earliest $latest [expr { $latest - $earliest }] $mean]
}
puts [format "%-7s %-6s %6s %9s %9s %9s %9s" corner clock flops earliest latest skew mean]
foreach line $lines {
  puts $line
}
puts "clock arrivals: $::env(CLOCK_CORNER) done"
