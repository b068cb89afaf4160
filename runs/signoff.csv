name,figure,value
bpu,bench_prediction_latency_cycles,7
bpu,bench_predictions_per_cycle,1
bpu,bench_prefetch_landing_cycles,47
bpu,cell_area_um2,3571.85
bpu,core_area_um2,172051
bpu,die_area_um2,173003
bpu,excepted_endpoints,0
bpu,exceptions,2
bpu,hold_slack_ns,0.005506
bpu,period_ns,1.176
bpu,power_mw,165.147
bpu,setup_slack_ns,0.105345
bpu,synth_cells,14541
bpu,timed_endpoints,20586
bpu,wire_length_um,408419
bpu_900,bench_prediction_latency_cycles,7
bpu_900,bench_predictions_per_cycle,1
bpu_900,bench_prefetch_landing_cycles,47
bpu_900,cell_area_um2,3571.85
bpu_900,core_area_um2,172051
bpu_900,die_area_um2,173003
bpu_900,excepted_endpoints,0
bpu_900,exceptions,2
bpu_900,hold_slack_ns,0.005506
bpu_900,period_ns,1.111
bpu_900,power_mw,174.431
bpu_900,setup_slack_ns,0.040345
bpu_900,synth_cells,14541
bpu_900,timed_endpoints,20586
bpu_900,wire_length_um,408419
bpu_bank,bench_prediction_latency_cycles,7
bpu_bank,bench_predictions_per_cycle,1
bpu_bank,bench_prefetch_landing_cycles,47
bpu_bank,cell_area_um2,2008.23
bpu_bank,core_area_um2,9477.31
bpu_bank,die_area_um2,14079.2
bpu_bank,excepted_endpoints,0
bpu_bank,exceptions,2
bpu_bank,hold_slack_ns,0.00578
bpu_bank,period_ns,1.176
bpu_bank,power_mw,19.4773
bpu_bank,setup_slack_ns,0.187492
bpu_bank,synth_cells,12089
bpu_bank,timed_endpoints,11596
bpu_bank,wire_length_um,136296
bpu_bank_900,bench_prediction_latency_cycles,7
bpu_bank_900,bench_predictions_per_cycle,1
bpu_bank_900,bench_prefetch_landing_cycles,47
bpu_bank_900,cell_area_um2,2008.23
bpu_bank_900,core_area_um2,9477.31
bpu_bank_900,die_area_um2,14079.2
bpu_bank_900,excepted_endpoints,0
bpu_bank_900,exceptions,2
bpu_bank_900,hold_slack_ns,0.00578
bpu_bank_900,period_ns,1.111
bpu_bank_900,power_mw,20.5711
bpu_bank_900,setup_slack_ns,0.122492
bpu_bank_900,synth_cells,12089
bpu_bank_900,timed_endpoints,11596
bpu_bank_900,wire_length_um,136296
bpu_eco,bench_prediction_latency_cycles,7
bpu_eco,bench_predictions_per_cycle,1
bpu_eco,bench_prefetch_landing_cycles,47
bpu_eco,cell_area_um2,3571.85
bpu_eco,core_area_um2,172051
bpu_eco,die_area_um2,173003
bpu_eco,excepted_endpoints,0
bpu_eco,exceptions,2
bpu_eco,hold_slack_ns,0.005975
bpu_eco,period_ns,1.176
bpu_eco,power_mw,165.147
bpu_eco,setup_slack_ns,0.105057
bpu_eco,synth_cells,14590
bpu_eco,timed_endpoints,20592
bpu_eco,wire_length_um,409135
bpu_eco_900,bench_prediction_latency_cycles,7
bpu_eco_900,bench_predictions_per_cycle,1
bpu_eco_900,bench_prefetch_landing_cycles,47
bpu_eco_900,cell_area_um2,3571.85
bpu_eco_900,core_area_um2,172051
bpu_eco_900,die_area_um2,173003
bpu_eco_900,excepted_endpoints,0
bpu_eco_900,exceptions,2
bpu_eco_900,hold_slack_ns,0.005975
bpu_eco_900,period_ns,1.111
bpu_eco_900,power_mw,174.432
bpu_eco_900,setup_slack_ns,0.040057
bpu_eco_900,synth_cells,14590
bpu_eco_900,timed_endpoints,20592
bpu_eco_900,wire_length_um,409135
