name,figure,value
risk_gate,bench_cycles_per_message,2
risk_gate,bench_latency_cycles,7
risk_gate,cell_area_um2,3047.93
risk_gate,core_area_um2,29971.8
risk_gate,die_area_um2,31492.8
risk_gate,excepted_endpoints,356
risk_gate,exceptions,24
risk_gate,hold_slack_ns,0.010412
risk_gate,max_delays_ns,1.176
risk_gate,period_ns,1.176
risk_gate,power_mw,86.4394
risk_gate,setup_slack_ns,0.033084
risk_gate,synth_cells,20567
risk_gate,timed_endpoints,15863
risk_gate,wire_length_um,309598
