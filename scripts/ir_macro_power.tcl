set database $::env(IR_ODB)
set power_table $::env(IR_INSTANCE_POWER)
set bump_map $::env(IR_BUMPS)
set config $::env(IR_CONFIG)
set work $::env(IR_WORK)
foreach input [list $database $power_table $bump_map $config] {
  if { ![file exists $input] } {
    error "ir_macro_power: $input is missing"
  }
}

# No Liberty is read, so the solver takes only the powers set below. The
# database carries the layer resistances of the final stage, M8 and M9 included.
read_db $database
set block [ord::get_db_block]
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# MACRO POWER OF THE REQUIREMENTS
set macro_mw [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
  if { [regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value] } {
    dict set macro_mw $master $value
  }
}
close $file
if { [dict size $macro_mw] != 3 } {
  error "ir_macro_power: $config gives power.macro_mw for [dict size $macro_mw] macros, not 3"
}

# WORKLOAD POWER
# One row an instance from sign-off's power report, names without escapes
set instance_power [dict create]
set file [open $power_table]
gets $file header
if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
  error "ir_macro_power: unexpected header in $power_table"
}
while { [gets $file line] >= 0 } {
  lassign [split $line \t] name cell internal switching leakage total
  dict set instance_power $name $total
}
close $file

set logic_instances {}
set macro_instances {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![dict exists $instance_power $name] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_mw $master] } {
    lappend macro_instances [list $inst [dict get $instance_power $name] \
      [expr { [dict get $macro_mw $master] * 1e-3 }]]
  } else {
    lappend logic_instances [list $inst [dict get $instance_power $name]]
  }
  dict unset instance_power $name
}
if { [dict size $instance_power] > 0 } {
  error "ir_macro_power: [dict size $instance_power] instances of $power_table are not in $database"
}
if { [llength $macro_instances] != 21 } {
  error "ir_macro_power: [llength $macro_instances] macros in $database, not 21"
}
puts "ir_macro_power: [llength $logic_instances] cells and [llength $macro_instances] macros with power"
foreach entry $logic_instances {
  set_pdnsim_inst_power -inst [[lindex $entry 0] getName] -power [lindex $entry 1]
}

# SOURCES
# Each point of the bump map as a 2 um square on its M9 strap
set file [open $bump_map]
set net_name ""
foreach line [split [read $file] "\n"] {
  if { [regexp {^sources\.(\S+)\s*=} $line -> net_name] } {
    set source_file($net_name) [open $work/$net_name.vsrc w]
  } elseif { [regexp {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y] } {
    puts $source_file($net_name) "$x, $y, 2.0, [expr { $net_name eq "VDD" ? $supply : 0 }]"
  }
}
close $file
foreach net_name {VDD VSS} {
  close $source_file($net_name)
}

# DROP FOR EACH MACRO POWER
# views: Liberty power of the workload plus power.macro_mw, as sign-off adds them
# requirements: power.macro_mw alone
foreach case {views requirements} {
  foreach entry $macro_instances {
    lassign $entry inst view_power requirement_power
    set power [expr { $case eq "views" ? $view_power + $requirement_power : $requirement_power }]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
  foreach net_name {VDD VSS} {
    set voltage_file $work/${case}_$net_name.voltage.csv
    analyze_power_grid -net $net_name -vsrc $work/$net_name.vsrc -voltage_file $voltage_file

    set worst 0.0
    set file [open $voltage_file]
    gets $file
    while { [gets $file line] >= 0 } {
      lassign [split $line ,] name terminal layer x y voltage
      set drop [expr { $net_name eq "VDD" ? $supply - $voltage : $voltage }]
      if { $drop > $worst } {
        set worst $drop
        set place "$name ($x, $y)"
      }
    }
    close $file
    puts [format "ir_macro_power %s %s: %.2f mV, %.3f %%, at %s" $case $net_name \
      [expr { $worst * 1e3 }] [expr { 100 * $worst / $supply }] $place]
  }
}
