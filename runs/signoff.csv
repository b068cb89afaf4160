name,figure,value
bpu,bench_prediction_latency_cycles,7
bpu,bench_predictions_per_cycle,1
bpu,bench_prefetch_landing_cycles,47
bpu,cell_area_um2,3644.05
bpu,core_area_um2,172051
bpu,die_area_um2,173003
bpu,excepted_endpoints,0
bpu,exceptions,2
bpu,hold_slack_ns,0.009961
bpu,period_ns,1.176
bpu,power_mw,165.362
bpu,setup_slack_ns,0.051206
bpu,synth_cells,14541
bpu,timed_endpoints,20586
bpu,wire_length_um,409600
bpu_bank,bench_prediction_latency_cycles,7
bpu_bank,bench_predictions_per_cycle,1
bpu_bank,bench_prefetch_landing_cycles,47
bpu_bank,cell_area_um2,2058.03
bpu_bank,core_area_um2,9477.31
bpu_bank,die_area_um2,14079.2
bpu_bank,excepted_endpoints,0
bpu_bank,exceptions,2
bpu_bank,hold_slack_ns,0.01026
bpu_bank,period_ns,1.176
bpu_bank,power_mw,19.5251
bpu_bank,setup_slack_ns,0.215626
bpu_bank,synth_cells,12089
bpu_bank,timed_endpoints,11596
bpu_bank,wire_length_um,136951
