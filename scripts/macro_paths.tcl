# Worst slack of the paths through the memories in one mode at one corner, in
# a session that loads that corner alone: MACRO_ODB with its SPEF
# (MACRO_SPEF), the SDC of MACRO_MODE and one of the run-time Liberty lists
# of the hand-off checks (MACRO_LIBERTY, named by MACRO_CORNER). Setup is
# reported from each store's read data, hold at every macro input. The macro
# views are typical only, so every figure is an estimate.
foreach name {MACRO_ODB MACRO_SPEF MACRO_LIBERTY MACRO_CORNER MACRO_MODE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "macro paths: $name is not set"
  }
}
foreach input [list $::env(MACRO_ODB) $::env(MACRO_SPEF) $::env(MACRO_LIBERTY)] {
  if { ![file exists $input] } {
    error "macro paths: $input is missing"
  }
}
source [file join [file dirname [info script]] routed_session.tcl]
load_routed_session "macro paths" $::env(MACRO_LIBERTY) $::env(MACRO_ODB) $::env(MACRO_SPEF) \
  $::env(MACRO_MODE)
set_propagated_clock [all_clocks]

# STORES
set stores {
  trader_counters {u_trader*_lo.u_macro u_trader*_hi.u_macro}
  firm_positions  {u_firm*_lo.u_macro u_firm*_hi.u_macro}
  trader_limits   {u_limit*.u_macro}
  session         {u_session_ram.u_macro}
}
set macros [get_cells {u_trader*.u_macro u_firm*.u_macro u_limit*.u_macro u_session_ram.u_macro}]
if { [llength $macros] != 21 } {
  error "macro paths: [llength $macros] macros found, expected 21"
}

# Worst path as slack in ps (the kit's time unit), startpoint and endpoint
proc worst_path { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "macro paths: no path for $args"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list $slack $start $end]
}

set corner $::env(MACRO_CORNER)
set mode $::env(MACRO_MODE)
foreach {store pattern} $stores {
  set cells [get_cells $pattern]
  lassign [worst_path -path_delay max -from $cells] slack start end
  puts [format "%-6s %-5s setup %-16s %+8.1f ps  %s -> %s" $mode $corner $store $slack $start $end]
}
foreach {store pattern} $stores {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input"]
  lassign [worst_path -path_delay min -to $pins] slack start end
  puts [format "%-6s %-5s hold  %-16s %+8.1f ps  %s -> %s" $mode $corner $store $slack $start $end]
}
