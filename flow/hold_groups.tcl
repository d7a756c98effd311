# HOLD BETWEEN CLOCK GROUPS
# Sourced after the stage's own hold repair at the tree and at global route,
# which holds every endpoint to HOLD_SLACK_MARGIN. The flops behind one
# clock gate, or on one ungated clock, form a clock group. The estimate
# before routing misplaces each group's mean arrival by some ps, so a path
# between two groups loses hold on the way to the routed design, while a
# path inside a group keeps it. From global route to the routed design, the
# endpoints under 20 ps there lost at most 3.9 ps at FF on the scan links
# inside a group, and up to 11.7 ps on the paths between groups, ports
# included (full-03, scan-01). So every path but a scan link inside one
# group is repaired again here to FLOW_HOLD_GROUP_MARGIN. The links inside a
# group are left out by a hold exception that lives only in this session.
set hold_block [ord::get_db_block]
source [file join [file dirname [info script]] clock_groups.tcl]

set hold_inside_pins {}
set hold_port_clocks {}
foreach inst [$hold_block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set source [scan_source_of $inst]
  set group [clock_group_of $inst]
  if { $source != "NULL" && $group != "" && [clock_group_of $source] == $group } {
    lappend hold_inside_pins [sta::find_pin "[$inst getName]/SI"]
  }
  if { [scan_port_of $inst] != "" } {
    lappend hold_port_clocks [sta::find_pin "[$inst getName]/CLK"]
  }
}
if { [llength $hold_inside_pins] == 0 } {
  error "hold groups: no scan link inside a clock group was found"
}
if { [llength $hold_port_clocks] != 9 } {
  error "hold groups: [llength $hold_port_clocks] flops take a scan port, expected 9"
}

# SCAN PORTS
# Each scan port reaches the first flop of its chain from a buffer beside
# the pin, over up to about 100 um of wire. The global route estimate put
# twice the routed capacitance on such a net (21.8 against 11.1 fF for
# scan_in[4] in hold-02), and one of these paths lost 18.2 ps of hold on the
# way to the routed design. Their setup has nanoseconds to spare, so the
# nine flops get the clock uncertainty that takes them to
# FLOW_HOLD_SCAN_PORT_MARGIN while the pass runs.
set hold_sdc [open $::env(FLOW_SDC_FILE)]
set hold_sdc_text [read $hold_sdc]
close $hold_sdc
if { ![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $hold_sdc_text -> hold_uncertainty] } {
  error "hold groups: no hold uncertainty of all clocks in $::env(FLOW_SDC_FILE)"
}
set hold_port_uncertainty [expr { $hold_uncertainty + $::env(FLOW_HOLD_SCAN_PORT_MARGIN) \
  - $::env(FLOW_HOLD_GROUP_MARGIN) }]

puts "hold groups: [llength $hold_inside_pins] scan links inside a clock group keep\
  $::env(HOLD_SLACK_MARGIN) ps, the first flops of the nine chains get\
  $::env(FLOW_HOLD_SCAN_PORT_MARGIN) ps, every other endpoint $::env(FLOW_HOLD_GROUP_MARGIN) ps"

set_false_path -hold -to $hold_inside_pins
set_clock_uncertainty -hold $hold_port_uncertainty $hold_port_clocks
repair_timing -hold -hold_margin $::env(FLOW_HOLD_GROUP_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_clock_uncertainty -hold $hold_port_clocks
unset_path_exceptions -hold -to $hold_inside_pins
