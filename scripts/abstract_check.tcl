set views $::env(ABSTRACT_VIEWS)
set corner $::env(ABSTRACT_CORNER)
set side $::env(ABSTRACT_SIDE)
set work $::env(ABSTRACT_WORK)
set flat_results $work/flat_$corner.tcl

# BOUNDARY
# The hand-off SDC on both sides, with each input taking the slew that the
# specification's driver gives it, as the views were written with, in place
# of the driver. A Liberty pin is a lumped capacitance, so a driver on it
# would see another load than the block's own port net, and the clock pins
# are fed by the parent's tree.
set stream [open $views/risk_gate_func.sdc]
set constraints [read $stream]
close $stream
set stream [open $::env(ABSTRACT_SLEWS)/views_${corner}_slews.tcl]
set slews [string trim [read $stream]]
close $stream
set drivers [regexp -all -line -inline -indices {^set_driving_cell .*$} $constraints]
if { [llength $drivers] != 1 } {
  puts "FAIL: $views/risk_gate_func.sdc has no single set_driving_cell"
  exit 1
}
set constraints [string replace $constraints {*}[lindex $drivers 0] $slews]
set sdc $work/boundary_$corner.sdc
set stream [open $sdc w]
puts -nonewline $stream $constraints
close $stream

foreach library $::env(ABSTRACT_LIBERTY) {
  read_liberty $library
}

# Worst setup and hold slack of every data port, {port {max slack min slack}}
proc port_slacks {} {
  set slacks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    foreach min_max {max min} {
      if { [get_property $port direction] eq "input" } {
        set paths [find_timing_paths -from $port -path_delay $min_max]
      } else {
        set paths [find_timing_paths -to $port -path_delay $min_max]
      }
      foreach path $paths {
        set slack [get_property $path slack]
        if { ![dict exists $slacks $name $min_max] || $slack < [dict get $slacks $name $min_max] } {
          dict set slacks $name $min_max $slack
        }
      }
    }
  }
  return $slacks
}

# FLAT
# The final netlist and SPEF under the hand-off SDC. The clock arrival at
# each reference pin is kept for the abstract, which has no inner pins.
if { $side eq "flat" } {
  read_verilog $views/risk_gate.v
  link_design risk_gate
  read_sdc $sdc
  read_spef $views/risk_gate.spef

  set arrivals {}
  foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $constraints]] {
    regexp {\{(.*)\}} $pin -> pin
    dict set arrivals $pin max [get_property [get_pins $pin] arrival_max_rise]
    dict set arrivals $pin min [get_property [get_pins $pin] arrival_min_rise]
    puts [format "flat %s: clock arrives at %s at %.2f ps late, %.2f ps early" $corner $pin \
      [dict get $arrivals $pin max] [dict get $arrivals $pin min]]
  }
  if { ![dict size $arrivals] } {
    puts "FAIL: $sdc names no reference pin"
    exit 1
  }

  set stream [open $flat_results w]
  puts $stream [list set arrivals $arrivals]
  puts $stream [list set flat [port_slacks]]
  close $stream
  puts "flat $corner: wrote $flat_results"
  exit 0
}

# ABSTRACT
# One instance of the Liberty view in a top with the block's own ports
if { [catch { source $flat_results }] } {
  puts "FAIL: no flat results in $flat_results"
  exit 1
}
read_liberty $::env(ABSTRACT_VIEW)

set stream [open $views/risk_gate.v]
set declarations {}
set names {}
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name] } {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  }
  if { [regexp {^\s*endmodule} $line] } {
    break
  }
}
close $stream
set top $work/risk_gate_top_$corner.v
set stream [open $top w]
puts $stream "module risk_gate_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $stream "  risk_gate u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $top
link_design risk_gate_top

# The hand-off SDC, command by command. Port delays count from the clock
# arrival at their reference pin in the flat timing of this corner.
# Exceptions on inner objects have nothing to act on in the abstract and
# are left out, with every command that uses what they define.
proc read_boundary {sdc arrivals} {
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set procs {}
  set command ""
  foreach line $lines {
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    set command [string trim $command]
    if { $command eq "" || [string match "#*" $command] } {
      set command ""
      continue
    }
    while { [regexp {^set_(input|output)_delay .*(\-reference_pin \[get_pins \{([^\}]*)\}\] \-(max|min) (\S+))} \
      $command -> direction match pin min_max delay] } {
      set arrival [dict get $arrivals $pin $min_max]
      if { $direction eq "input" } {
        set delay [expr { $delay + $arrival }]
      } else {
        set delay [expr { $delay - $arrival }]
      }
      set command [string map [list $match "-$min_max $delay"] $command]
    }
    set skip [regexp {get_cells|get_pins|get_nets|all_registers} $command]
    if { [regexp {^proc\s+(\S+)} $command -> name] } {
      lappend procs $name
      set skip 1
    }
    foreach name $procs {
      if { [regexp "\\m$name\\M" $command] } {
        set skip 1
      }
    }
    foreach {- name} [regexp -all -inline {\$(\w+)} $command] {
      if { ![info exists $name] } {
        set skip 1
      }
    }
    if { !$skip } {
      eval $command
    }
    set command ""
  }
}
read_boundary $sdc $arrivals

# The views carry the block's OCV in their arcs, so the parent gives the
# block's cell no derate of its own.
set block [get_lib_cells risk_gate/risk_gate]
set_timing_derate -cell_delay -early 1.0 $block
set_timing_derate -cell_delay -late 1.0 $block

# COMPARISON
# The resets are bounded by a set_max_delay that ignores clock latency,
# which a timing model can't hold, so they are left out.
set tolerance 5.0
set groups {gw_* vd_* cx_* rp_* scan_*}
set resets {rst_n rp_rst_n}
set abstract [port_slacks]
set failures 0
set table {}
dict for {port slacks} $flat {
  if { $port in $resets } {
    continue
  }
  set group ""
  foreach pattern $groups {
    if { [string match $pattern $port] } {
      set group $pattern
    }
  }
  dict for {min_max slack} $slacks {
    if { ![dict exists $abstract $port $min_max] } {
      puts [format "FAIL: %s has no %s path in the abstract (flat %.2f ps)" $port $min_max $slack]
      incr failures
      continue
    }
    set model [dict get $abstract $port $min_max]
    set difference [expr { $model - $slack }]
    if { abs($difference) > $tolerance } {
      puts [format "FAIL: %s %s slack %.2f ps in the abstract, %.2f ps flat" $port $min_max $model $slack]
      incr failures
    }
    if { $group eq "" } {
      puts "FAIL: port $port is in no group"
      incr failures
      continue
    }
    set entry [list 1e9 1e9 0.0 0]
    if { [dict exists $table $group $min_max] } {
      set entry [dict get $table $group $min_max]
    }
    lassign $entry worst_flat worst_model largest count
    dict set table $group $min_max [list [expr { min($worst_flat, $slack) }] \
      [expr { min($worst_model, $model) }] [expr { max($largest, abs($difference)) }] [expr { $count + 1 }]]
  }
}
dict for {port slacks} $abstract {
  if { $port in $resets } {
    continue
  }
  dict for {min_max model} $slacks {
    if { ![dict exists $flat $port $min_max] } {
      puts [format "FAIL: %s has a %s path only in the abstract (%.2f ps)" $port $min_max $model]
      incr failures
    }
  }
}

puts [format "%-6s %-5s %6s %10s %10s %10s" corner check group flat abstract "max diff"]
foreach group $groups {
  foreach min_max {max min} check {setup hold} {
    if { ![dict exists $table $group $min_max] } {
      puts "FAIL: no $check path in group $group"
      incr failures
      continue
    }
    lassign [dict get $table $group $min_max] worst_flat worst_model largest count
    puts [format "%-6s %-5s %6s %10.2f %10.2f %10.2f   (%d ports)" $corner $check $group \
      $worst_flat $worst_model $largest $count]
  }
}

if { $failures } {
  puts "ABSTRACT CHECK FAIL $corner: $failures failures"
  exit 1
}
puts "ABSTRACT CHECK PASS $corner"
