name,figure,value
risk_gate,bench_cycles_per_message,2
risk_gate,bench_latency_cycles,7
risk_gate,cell_area_um2,3228.9
risk_gate,core_area_um2,29971.8
risk_gate,die_area_um2,31492.8
risk_gate,excepted_endpoints,356
risk_gate,exceptions,24
risk_gate,hold_slack_ns,0.009686
risk_gate,max_delays_ns,1.176
risk_gate,period_ns,1.176
risk_gate,power_mw,86.7475
risk_gate,setup_slack_ns,0.023089
risk_gate,synth_cells,21934
risk_gate,timed_endpoints,16456
risk_gate,wire_length_um,318384
risk_gate_cancel,bench_cycles_per_message,2
risk_gate_cancel,bench_latency_cycles,7
risk_gate_cancel,cell_area_um2,3098.67
risk_gate_cancel,core_area_um2,29971.8
risk_gate_cancel,die_area_um2,31492.8
risk_gate_cancel,excepted_endpoints,356
risk_gate_cancel,exceptions,24
risk_gate_cancel,hold_slack_ns,0.009432
risk_gate_cancel,max_delays_ns,1.176
risk_gate_cancel,period_ns,1.176
risk_gate_cancel,power_mw,86.4665
risk_gate_cancel,setup_slack_ns,0.039251
risk_gate_cancel,synth_cells,21022
risk_gate_cancel,timed_endpoints,15867
risk_gate_cancel,wire_length_um,310442
risk_gate_eco,bench_cycles_per_message,2
risk_gate_eco,bench_latency_cycles,7
risk_gate_eco,cell_area_um2,3049.04
risk_gate_eco,core_area_um2,29971.8
risk_gate_eco,die_area_um2,31492.8
risk_gate_eco,excepted_endpoints,356
risk_gate_eco,exceptions,24
risk_gate_eco,hold_slack_ns,0.009993
risk_gate_eco,max_delays_ns,1.176
risk_gate_eco,period_ns,1.176
risk_gate_eco,power_mw,86.4404
risk_gate_eco,setup_slack_ns,0.03291
risk_gate_eco,synth_cells,21066
risk_gate_eco,timed_endpoints,15867
risk_gate_eco,wire_length_um,309671
risk_gate_spares,bench_cycles_per_message,2
risk_gate_spares,bench_latency_cycles,7
risk_gate_spares,cell_area_um2,3098.67
risk_gate_spares,core_area_um2,29971.8
risk_gate_spares,die_area_um2,31492.8
risk_gate_spares,excepted_endpoints,356
risk_gate_spares,exceptions,24
risk_gate_spares,hold_slack_ns,0.009432
risk_gate_spares,max_delays_ns,1.176
risk_gate_spares,period_ns,1.176
risk_gate_spares,power_mw,86.4665
risk_gate_spares,setup_slack_ns,0.039251
risk_gate_spares,synth_cells,21066
risk_gate_spares,timed_endpoints,15867
risk_gate_spares,wire_length_um,310430
