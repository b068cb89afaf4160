name,figure,value
bpu,bench_prediction_latency_cycles,7
bpu,bench_predictions_per_cycle,1
bpu,bench_prefetch_landing_cycles,47
bpu,cell_area_um2,3511.61
bpu,core_area_um2,172051
bpu,die_area_um2,173003
bpu,excepted_endpoints,0
bpu,exceptions,2
bpu,hold_slack_ns,0.008685
bpu,period_ns,1.176
bpu,power_mw,269.11
bpu,setup_slack_ns,0.052633
bpu,synth_cells,14558
bpu,timed_endpoints,20406
bpu,wire_length_um,377792
bpu_bank,bench_prediction_latency_cycles,7
bpu_bank,bench_predictions_per_cycle,1
bpu_bank,bench_prefetch_landing_cycles,47
bpu_bank,cell_area_um2,2173.15
bpu_bank,core_area_um2,9477.31
bpu_bank,die_area_um2,14079.2
bpu_bank,excepted_endpoints,0
bpu_bank,exceptions,2
bpu_bank,hold_slack_ns,0.007551
bpu_bank,period_ns,1.176
bpu_bank,power_mw,32.6004
bpu_bank,setup_slack_ns,0.183523
bpu_bank,synth_cells,12060
bpu_bank,timed_endpoints,11552
bpu_bank,wire_length_um,138923
bpu_eco,bench_prediction_latency_cycles,7
bpu_eco,bench_predictions_per_cycle,1
bpu_eco,bench_prefetch_landing_cycles,47
bpu_eco,cell_area_um2,3511.61
bpu_eco,core_area_um2,172051
bpu_eco,die_area_um2,173003
bpu_eco,excepted_endpoints,0
bpu_eco,exceptions,2
bpu_eco,hold_slack_ns,0.008685
bpu_eco,period_ns,1.176
bpu_eco,power_mw,269.11
bpu_eco,setup_slack_ns,0.052633
bpu_eco,synth_cells,14558
bpu_eco,timed_endpoints,20406
bpu_eco,wire_length_um,377792
