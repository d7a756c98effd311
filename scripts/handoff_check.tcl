set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set failures 0

# HAND-OFF VIEWS
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $views/risk_gate.v
link_design risk_gate

# CONSTRAINTS
# An object name that matches nothing is only a warning in the timer, so
# every message printed while the SDC is read fails the check.
set sdc $views/risk_gate_$mode.sdc
sta::redirect_string_begin
set status [catch { read_sdc $sdc } error]
set messages [string trim [sta::redirect_string_end]]
if { $status } {
  puts "FAIL: $sdc does not read: $error"
  exit 1
}
foreach line [split $messages "\n"] {
  if { $line ne "" } {
    puts "FAIL: $sdc: $line"
    incr failures
  }
}
set stream [open $sdc]
set text [read $stream]
close $stream
if { [regexp {[\s/]sdc\.tcl|at_mean_arrival|mean_clock_arrival} $text] } {
  puts "FAIL: $sdc still calls on the sign-off's sdc.tcl"
  incr failures
}

# The SPEF comes after the SDC, so that set_load reaches the reduced nets.
read_spef $views/risk_gate.spef

sta::redirect_string_begin
set clean [check_setup -verbose]
set report [sta::redirect_string_end]
if { !$clean } {
  puts $report
  puts "FAIL: check_setup is not clean"
  incr failures
}

# SIGN-OFF PORT SLACKS
# Sign-off lists the worst path of every endpoint. A row counts for a port
# when the port is its start or its end.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] 1
}
set tsv $::env(HANDOFF_SIGNOFF)/$mode/$corner/sta.tsv
if { [catch { open $tsv } stream] } {
  puts "FAIL: no sign-off report $tsv"
  exit 1
}
set rows {}
while { [gets $stream line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] ne "slack" } {
    continue
  }
  lassign $fields - min_max check - slack endpoint startpoint
  if { [list $min_max $check] ni {{max setup} {max {output setup}} {min hold} {min {output hold}}} } {
    puts "FAIL: $tsv: unknown slack row: $line"
    incr failures
    continue
  }
  if { ![string is double -strict $slack] } {
    puts "FAIL: $tsv: unparsed slack: $line"
    incr failures
    continue
  }
  if { [dict exists $ports $startpoint] || [dict exists $ports $endpoint] } {
    lappend rows [list $min_max $startpoint $endpoint [expr { $slack * 1000.0 }]]
  }
}
close $stream
if { [llength $rows] == 0 } {
  puts "FAIL: $tsv has no port slacks"
  exit 1
}

# HAND-OFF PORT SLACKS
# The same start and end as each sign-off row. Paths from an input port are
# found once for each port and kept by endpoint.
proc worst_from_port {port min_max} {
  set worst {}
  set paths [find_timing_paths -from [get_ports $port] -path_delay $min_max \
    -endpoint_path_count 1 -group_path_count 100000 -unique_paths_to_endpoint]
  foreach path $paths {
    dict set worst [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $worst
}

set from_port {}
set compared {}
foreach row $rows {
  lassign $row min_max startpoint endpoint signoff
  set slack ""
  if { [dict exists $ports $startpoint] } {
    if { ![dict exists $from_port $min_max $startpoint] } {
      dict set from_port $min_max $startpoint [worst_from_port $startpoint $min_max]
    }
    set worst [dict get $from_port $min_max $startpoint]
    if { [dict exists $worst $endpoint] } {
      set slack [dict get $worst $endpoint]
    }
    set port $startpoint
  } else {
    set paths [find_timing_paths -to [get_ports $endpoint] -path_delay $min_max]
    if { [llength $paths] } {
      set slack [get_property [lindex $paths 0] slack]
    }
    set port $endpoint
  }
  if { $slack eq "" } {
    puts "FAIL: no $min_max path from $startpoint to $endpoint"
    incr failures
    continue
  }
  set key [list $port $min_max]
  if { ![dict exists $compared $key] || $signoff < [lindex [dict get $compared $key] 0] } {
    dict set compared $key [list $signoff $slack]
  }
}

# COMPARISON
# Worst setup and hold of each port, hand-off views against sign-off
set tolerance 2.0
set groups {gw_* vd_* cx_* rp_* scan_* rst_n}
set table {}
dict for {key slacks} $compared {
  lassign $key port min_max
  lassign $slacks signoff slack
  set difference [expr { $slack - $signoff }]
  if { abs($difference) > $tolerance } {
    puts [format "FAIL: %s %s slack %.2f ps, sign-off %.2f ps" $port $min_max $slack $signoff]
    incr failures
  }
  set group ""
  foreach pattern $groups {
    if { [string match $pattern $port] } {
      set group $pattern
      break
    }
  }
  if { $group eq "" } {
    puts "FAIL: port $port is in no group"
    incr failures
    continue
  }
  set entry [list 0 1e9 1e9 0.0]
  if { [dict exists $table $group $min_max] } {
    set entry [dict get $table $group $min_max]
  }
  lassign $entry count worst_slack worst_signoff largest
  dict set table $group $min_max [list [expr { $count + 1 }] [expr { min($worst_slack, $slack) }] \
    [expr { min($worst_signoff, $signoff) }] [expr { max($largest, abs($difference)) }]]
}

puts [format "%-6s %-6s %-5s %6s %10s %10s %10s" mode corner check group hand-off sign-off "max diff"]
foreach group $groups {
  foreach min_max {max min} check {setup hold} {
    if { ![dict exists $table $group $min_max] } {
      continue
    }
    lassign [dict get $table $group $min_max] count worst_slack worst_signoff largest
    puts [format "%-6s %-6s %-5s %6s %10.2f %10.2f %10.2f   (%d ports)" $mode $corner $check $group \
      $worst_slack $worst_signoff $largest $count]
  }
}

if { $failures } {
  puts "HANDOFF CHECK FAIL $mode $corner: $failures failures"
  exit 1
}
puts "HANDOFF CHECK PASS $mode $corner"
