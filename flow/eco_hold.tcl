# Hold ECO, sourced at global route. Each listed pin gets a chain of buffers
# in front of it, placed and globally routed before detailed routing.

# PINS
# Pin, buffers and the sign-off line that asked for them. Two BUFx2 give
# about 20 ps at FF, for a miss of 8.4 ps.
set eco_pins {
  {u_ingress.in_data[21]$_DFF_P_/SI} 2
  "hold/func/FF -8.4 ps in run full-02, scan_in[0] reaches the first flop of chain 0 through its port buffer alone"
}
set eco_buffer_cell BUFx2_ASAP7_75t_R

# EDITS
global_route -start_incremental
set eco_index 0
foreach { pin_name count reason } $eco_pins {
  for { set stage 0 } { $stage < $count } { incr stage } {
    insert_buffer -buffer_cell $eco_buffer_cell -load_pins [get_pins $pin_name] \
      -buffer_name eco_hold_$eco_index -net_name eco_hold_net_$eco_index
    incr eco_index
  }
  puts "eco hold: $pin_name gets $count buffers ($reason)"
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
