# Summary of one stage in $::env(WORK_HOME)/STAGE_summary.txt, with the
# clock arrivals in STAGE_clocks.txt. Needs the committed SDC read with the
# tree built, and parasitics.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary_lines {}

# TIMING
foreach scene_name {slow fast} {
  set scene [sta::find_scene $scene_name]
  foreach { check side } {setup max hold min} {
    set worst [expr { 1e12 * [sta::worst_slack_scene $scene $side] }]
    set total [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene $side] }]
    lappend summary_lines [format "%-5s %-4s worst %8.1f ps  total %10.1f ps" $check $scene_name $worst $total]
  }
}

# CELLS AND AREA
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_count 0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { [$master isFiller] } {
    incr fill_count
  } else {
    incr cell_count
    set cell_area [expr { $cell_area + $area }]
    if { [string match hold* [$inst getName]] } {
      incr hold_count
    }
  }
}
# Hold buffers by the pins that their chain ends on and the pin it starts
# from: macro inputs, scan links inside one clock group, other scan links
# (between groups or from a scan port), data paths from input ports and
# data paths from registers
source [file join [file dirname [info script]] clock_groups.tcl]
proc hold_chain_from_port { inst } {
  for { set depth 0 } { $depth < 256 } { incr depth } {
    set net [group_input_net $inst]
    if { $net == "NULL" } {
      return 0
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [group_driver_inst $net]
    if { $driver == "NULL" } {
      return 0
    }
    if { [string match hold* [$driver getName]] } {
      set inst $driver
      continue
    }
    # a port buffer in front of the chain
    set driver_input [group_input_net $driver]
    return [expr { [string match BUF* [[$driver getMaster] getName]] && $driver_input != "NULL" \
      && [llength [$driver_input getBTerms]] > 0 }]
  }
  return 0
}
set hold_ends [dict create macro 0 scan_inside 0 scan_other 0 port 0 register 0]
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set pending [list $inst]
  set end data
  set scan_flop ""
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_inst [$load getInst]
        if { [string match hold* [$load_inst getName]] } {
          lappend pending $load_inst
        } elseif { [[$load_inst getMaster] isBlock] } {
          set end macro
        } elseif { [[$load getMTerm] getName] == "SI" && $end != "macro" } {
          set end scan
          set scan_flop $load_inst
        }
      }
    }
  }
  if { $end == "scan" } {
    set source [scan_source_of $scan_flop]
    if { $source != "NULL" && [clock_group_of $source] == [clock_group_of $scan_flop] } {
      set end scan_inside
    } else {
      set end scan_other
    }
  } elseif { $end == "data" } {
    set end [expr { [hold_chain_from_port $inst] ? "port" : "register" }]
  }
  dict incr hold_ends $end
}

set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
lappend summary_lines [format "cells %d, cell area %.1f um2, fill cells %d" $cell_count $cell_area $fill_count]
lappend summary_lines [format "hold buffers %d, on chains to macro inputs %d, scan inputs %d (%d inside a clock group), other data inputs %d (%d from input ports)" \
  $hold_count [dict get $hold_ends macro] \
  [expr { [dict get $hold_ends scan_inside] + [dict get $hold_ends scan_other] }] [dict get $hold_ends scan_inside] \
  [expr { [dict get $hold_ends port] + [dict get $hold_ends register] }] [dict get $hold_ends port]]
lappend summary_lines [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]

foreach line $summary_lines {
  puts "$::stage_name summary: $line"
}
set stream [open $::env(WORK_HOME)/${::stage_name}_summary.txt w]
puts $stream [join $summary_lines "\n"]
close $stream

set ::clock_report_file $::env(WORK_HOME)/${::stage_name}_clocks.txt
source [file join [file dirname [info script]] clock_report.tcl]
