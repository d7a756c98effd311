# One session for each corner, since with several corners loaded the fast
# view takes the slow clock to output. Each corner takes two: the first keeps
# the slew that the specification's driver gives each input, the second
# writes the views.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set work $::env(HANDOFF_WORK)
set views $::env(FLOW_VIEWS)
set ::clock_tree_built 1
set slews $work/views_${corner}_slews.tcl

# INPUT SLEWS
if { $::env(VIEWS_STEP) eq "slews" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  read_sdc constraints/func.sdc
  set stream [open $slews w]
  foreach port [all_inputs -no_clocks] {
    foreach rise_fall {rise fall} {
      foreach min_max {min max} {
        set slew [get_property $port slew_${min_max}_$rise_fall]
        puts $stream "set_input_transition -$rise_fall -$min_max $slew \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $stream
  puts "views $corner: wrote $slews"
  exit
}

# CONSTRAINTS
# Functional constraints on the built tree, with the test controls held at 0.
# write_timing_model keeps the SDC's driving cells and counts them into every
# arc, the clock port's too, while the parent adds its own driver on the
# model's pin. It sets the output loads aside and adds the parent's load by
# its output tables, so a delay annotated with the SDC's load would count
# that load twice. The views therefore read a copy without either, and the
# inputs take the slews of the first session.
set stream [open constraints/func.sdc]
set constraints [read $stream]
close $stream
foreach command {set_driving_cell set_load} {
  if { [regsub -all -line "^$command .*\$" $constraints {} constraints] != 1 } {
    error "constraints/func.sdc: expected one $command"
  }
}
set copy $work/views_$corner.sdc
set stream [open $copy w]
puts -nonewline $stream $constraints
close $stream

# The budgets take their reference register when the SDC is read, so the
# SPEF comes first
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $copy
source $slews
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# OCV IN THE DELAYS
# write_timing_model sets the SDC's derates aside, so the setup and hold
# arcs of the model would miss the block's OCV. The derates go into the
# delays instead, as an SDF of early and late values, and the SDC's derates
# are then set to 1. The macros' own cell derate is taken for their arcs.
foreach {name pattern} {
  early {^set_timing_derate -early ([0-9.]+)$}
  late {^set_timing_derate -late ([0-9.]+)$}
  memory_early {^set_timing_derate -early -cell_delay ([0-9.]+) \$memories$}
  memory_late {^set_timing_derate -late -cell_delay ([0-9.]+) \$memories$}
} {
  if { ![regexp -line $pattern $constraints -> derate($name)] } {
    error "constraints/func.sdc: no derate matches $pattern"
  }
}
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      lappend macros [$master getName]
    }
  }
}

# Copy of an SDF with every cell and net delay derated. With early_only, the
# late value is the early one too, for a model of the earliest outputs.
proc derate_sdf {source target early_only} {
  global derate macros
  set input [open $source]
  set output [open $target w]
  set cell ""
  while { [gets $input line] >= 0 } {
    regexp {\(CELLTYPE "([^"]*)"\)} $line -> cell
    if { [string match "*(IOPATH *" $line] || [string match "*(INTERCONNECT *" $line] } {
      set early $derate(early)
      set late $derate(late)
      if { [string match "*(IOPATH *" $line] && $cell in $macros } {
        set early $derate(memory_early)
        set late $derate(memory_late)
      }
      set derated ""
      set start 0
      while { [regexp -start $start -indices {\((-?[0-9.]+)::(-?[0-9.]+)\)} $line match min max] } {
        set low [expr { $early * [string range $line {*}$min] }]
        set high [expr { $late * [string range $line {*}$max] }]
        if { $early_only } {
          set high $low
        }
        append derated [string range $line $start [expr { [lindex $match 0] - 1 }]] [format "(%.6f::%.6f)" $low $high]
        set start [expr { [lindex $match 1] + 1 }]
      }
      set line "$derated[string range $line $start end]"
    }
    puts $output $line
  }
  close $input
  close $output
}

# The writer puts a pin pair's conditional delays before and after its
# unconditional one, and the reader gives an unconditional IOPATH to every
# arc of the pair, so a condition written before it lost its own delay (5.1
# ps on an XNOR2 of the cx_ready path). Each pair's unconditional entry
# therefore comes first.
proc hoist_iopaths {file} {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set output {}
  set inside 0
  foreach line $lines {
    set trimmed [string trim $line]
    if { !$inside } {
      lappend output $line
      if { $trimmed eq "(ABSOLUTE" } {
        set inside 1
        set plain {}
        set conditions {}
        set condition ""
      }
      continue
    }
    if { [string match "(COND *" $trimmed] && ![string match "*(IOPATH *" $trimmed] } {
      set condition $line
      continue
    }
    if { [string match "(IOPATH *" $trimmed] } {
      if { $condition eq "" } {
        lappend plain $line
      } else {
        lappend conditions $condition $line
      }
      set condition ""
      continue
    }
    if { $condition ne "" } {
      error "$file: a condition without an IOPATH before '$trimmed'"
    }
    lappend output {*}$plain {*}$conditions $line
    set inside 0
  }
  set stream [open $file w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
}

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set sdf $work/views_$corner.sdf
write_sdf -digits 6 -no_timestamp $sdf
derate_sdf $sdf $work/views_${corner}_derated.sdf 0
hoist_iopaths $work/views_${corner}_derated.sdf

# The reader matches some conditional arcs that the writer names by COND
# to no arc (STA-0191). Those arcs keep the value of the unconditional
# entry.
suppress_message STA 191
read_sdf $work/views_${corner}_derated.sdf
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set memories [get_lib_cells [lmap macro $macros { string cat */ $macro }]]
set_timing_derate -early -cell_delay 1.0 $memories
set_timing_derate -late -cell_delay 1.0 $memories

# The annotated delays must time the block as the derates did
set setup_change [expr { abs([sta::worst_slack_cmd max] - $worst_setup) }]
set hold_change [expr { abs([sta::worst_slack_cmd min] - $worst_hold) }]
puts [format "views %s: the derated SDF moves the worst setup slack by %.3f ps, hold by %.3f ps" \
  $corner [sta::time_sta_ui $setup_change] [sta::time_sta_ui $hold_change]]
if { [sta::time_sta_ui [expr { max($setup_change, $hold_change) }]] > 1.0 } {
  error "the derated SDF moves the worst slack by [sta::time_sta_ui $setup_change] (setup),\
    [sta::time_sta_ui $hold_change] (hold)"
}
write_timing_model -scene $corner $views/risk_gate_$corner.lib

# EARLY OUTPUTS
# Clock to output arcs come from the late paths alone, so hold at the
# outputs would see the latest data. A model from early delays alone gives
# each output an early arc beside the late one, and the parent takes the
# earlier for hold and the later for setup. The early arc carries an
# sdf_cond of its own, since the timer keeps only one of two arcs that
# agree in pins, type and conditions.
derate_sdf $sdf $work/views_${corner}_early.sdf 1
hoist_iopaths $work/views_${corner}_early.sdf
read_sdf $work/views_${corner}_early.sdf
write_timing_model -scene $corner $work/views_${corner}_early.lib

# {pin {first last}}: the line range of each pin group
proc liberty_pins {lines} {
  set pins {}
  set depth 0
  set index 0
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
      set pin $name
      set first $index
      set pin_depth $depth
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if { [info exists pin] && $depth == $pin_depth } {
      dict set pins $pin [list $first $index]
      unset pin
    }
    incr index
  }
  return $pins
}

proc read_lines {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

set model [read_lines $views/risk_gate_$corner.lib]
set early_model [read_lines $work/views_${corner}_early.lib]
set model_pins [liberty_pins $model]
set early_arcs {}
dict for {pin range} [liberty_pins $early_model] {
  set group {}
  foreach line [lrange $early_model {*}$range] {
    if { [regexp {^\s*timing\(\)\s*\{} $line] } {
      set group [list $line {        sdf_cond : "early";}]
      set depth 1
      continue
    }
    if { [llength $group] } {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if { $depth == 0 } {
        if { [regexp {timing_type : (rising_edge|falling_edge|combinational)} [join $group]] } {
          dict lappend early_arcs [lindex [dict get $model_pins $pin] 1] [join $group "\n"]
        }
        set group {}
      }
    }
  }
}
if { ![dict size $early_arcs] } {
  error "the early model has no output arcs"
}
set stream [open $views/risk_gate_$corner.lib w]
set index 0
foreach line $model {
  if { [dict exists $early_arcs $index] } {
    foreach group [dict get $early_arcs $index] {
      puts $stream $group
    }
  }
  puts $stream $line
  incr index
}
close $stream
puts "views $corner: [dict size $early_arcs] outputs with an early arc"

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/risk_gate.lef
}
