# Clock arrivals are taken as the port budgets take them: the midpoint of
# the early and late latency at each register's clock pin, in each corner.
# Needs the committed SDC read with the tree built, and parasitics.
set clock_report_lines {}
set report_scenes {slow fast}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc arrival_ps { pin clock_name scene } {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals $clock_name $scene] } {
    return ""
  }
  return [expr { 1e12 * [dict get $arrivals $clock_name $scene] }]
}

# REGISTERS ON PORT PATHS
set port_registers {}
set boundary [get_ports -quiet {gw_* vd_* cx_* rp_req rp_we rp_addr* rp_wdata* rp_ack rp_rdata*}]
foreach cell [get_fanout -from $boundary -endpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to $boundary -startpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

# REGISTER ARRIVALS
foreach clock_name {clk rp_clk} {
  foreach scene $report_scenes {
    set times {}
    set port_times {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
        continue
      }
      set time [arrival_ps $pin $clock_name $scene]
      if { $time == "" } {
        continue
      }
      lappend times $time
      if { [dict exists $port_registers [get_full_name $cell]] } {
        lappend port_times $time
      }
    }
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set port_offset 0.0
    foreach time $port_times {
      set port_offset [expr { max($port_offset, abs($time - $mean)) }]
    }
    set ::clock_mean($clock_name,$scene) $mean
    lappend clock_report_lines [format "%-7s %-5s registers %5d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f  port registers %4d within %5.1f ps" \
      $clock_name $scene [llength $times] $mean [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }] \
      [llength $port_times] $port_offset]
  }
}

# MACRO OFFSETS
# Early offset of each macro clock pin from the mean register arrival
foreach scene $report_scenes {
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set time [arrival_ps [get_pins [$inst getName]/clk] clk $scene]
    if { $time == "" } {
      lappend clock_report_lines "clk     $scene macro [$inst getName] is not clocked"
      continue
    }
    lappend offsets [expr { $::clock_mean(clk,$scene) - $time }]
  }
  if { [llength $offsets] > 0 } {
    lappend clock_report_lines [format "clk     %-5s macros    %5d  early offset min %5.1f  max %5.1f ps" \
      $scene [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# CLOCK PIN SLEW
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend clock_report_lines [format "clock pin slew, worst of both corners  %.1f ps at %s" $worst_slew $worst_pin]

# TREE AND HOLD BUFFERS
set tree_buffers 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string match clkbuf* $name] || [string match clkload* $name] } {
    incr tree_buffers
  } elseif { [string match hold* $name] } {
    incr hold_buffers
  }
}
lappend clock_report_lines "clock tree buffers $tree_buffers, hold buffers $hold_buffers"

foreach line $clock_report_lines {
  puts "clock report: $line"
}
if { [info exists ::clock_report_file] } {
  set stream [open $::clock_report_file w]
  puts $stream [join $clock_report_lines "\n"]
  close $stream
}
