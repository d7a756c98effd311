# One corner's routed session for the project's reports: the Liberty files
# named in a run-time list of the hand-off checks (one corner's), the
# database, its SPEF, then the SDC of one mode. The port budgets take their
# reference register when the SDC is read, so the parasitics come first.
proc load_routed_session { who liberty_list database spef mode } {
  set stream [open $liberty_list]
  set libraries [split [string trim [read $stream]] "\n"]
  close $stream
  if { [llength $libraries] == 0 } {
    error "$who: $liberty_list lists no Liberty"
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
}
