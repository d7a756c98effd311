# Timing of the fix path on the routed cancel database, with the extracted
# wires of each corner read as the final report reads them. The stage
# judged the path before routing, at the placement estimate; this gives the
# routed figure: the worst setup slack at SS and hold slack at FF through
# the output of each spare in the list of spares used, in the functional
# mode (in shift the scan muxes block the path).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc fix_error { message } {
  puts "ERROR: fix timing: $message"
  exit 1
}

# Spares used: one line each after the header, "spare output_net ..."
set stream [open $::env(CANCEL_USED)]
set spares {}
foreach line [split [read $stream] "\n"] {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lappend spares [lindex $line 0]
}
close $stream
if { [llength $spares] != 2 } {
  fix_error "expected two spares in $::env(CANCEL_USED), read [llength $spares]"
}

set output $::env(CANCEL_FIX_TIMING)
set report [open $output w]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach spare $spares {
  set inst [[ord::get_db_block] findInst $spare]
  if { $inst eq "NULL" } {
    fix_error "no instance $spare"
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin "$spare/[[$iterm getMTerm] getName]"
    }
  }
  if { $pin eq "" } {
    fix_error "$spare has no output pin"
  }
  foreach {check delay corner} {setup max slow hold min fast} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner \
      -group_path_count 1]
    if { [llength $paths] == 0 } {
      fix_error "no $delay path through $pin at $corner"
    }
    set path [lindex $paths 0]
    set line [format "%-5s %-4s through %-22s slack %7.1f ps  endpoint %s" $check $corner \
      $pin [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    puts $report $line
    puts "fix timing: $line"
  }
}
close $report
report_checks -through [get_pins $pin] -path_delay max -corner slow -fields {slew cap fanout}
report_checks -through [get_pins $pin] -path_delay min -corner fast -fields {slew cap fanout}
