name,figure,value
dgu,bench_conflict_free_latency_cycles,12
dgu,bench_conflict_free_values_per_lane_cycle,1
dgu,bench_cycles,7276
dgu,cell_area_um2,7334.28
dgu,core_area_um2,25608.7
dgu,die_area_um2,26606.2
dgu,excepted_endpoints,13626
dgu,exceptions,19
dgu,hold_slack_ns,0.010541
dgu,max_delays_ns,11
dgu,period_ns,1
dgu,power_mw,62.7024
dgu,setup_slack_ns,0.026403
dgu,synth_cells,47626
dgu,timed_endpoints,35196
dgu,wire_length_um,464830
dgu_eco,bench_conflict_free_latency_cycles,12
dgu_eco,bench_conflict_free_values_per_lane_cycle,1
dgu_eco,bench_cycles,7276
dgu_eco,cell_area_um2,7365.71
dgu_eco,core_area_um2,25587.6
dgu_eco,die_area_um2,26584.6
dgu_eco,eco_changed_pct,0.623782
dgu_eco,excepted_endpoints,13626
dgu_eco,exceptions,19
dgu_eco,hold_slack_ns,0.010531
dgu_eco,max_delays_ns,11
dgu_eco,period_ns,1
dgu_eco,power_mw,62.7966
dgu_eco,setup_slack_ns,0.020447
dgu_eco,synth_cells,47626
dgu_eco,timed_endpoints,35196
dgu_eco,wire_length_um,474723
dgu_meco,bench_conflict_free_latency_cycles,12
dgu_meco,bench_conflict_free_values_per_lane_cycle,1
dgu_meco,bench_cycles,7276
dgu_meco,cell_area_um2,7392.54
dgu_meco,core_area_um2,25608.7
dgu_meco,die_area_um2,26606.2
dgu_meco,eco_changed_pct,0
dgu_meco,excepted_endpoints,13626
dgu_meco,exceptions,19
dgu_meco,hold_slack_ns,0.010581
dgu_meco,max_delays_ns,11
dgu_meco,period_ns,1
dgu_meco,power_mw,62.7969
dgu_meco,setup_slack_ns,0.020447
dgu_meco,synth_cells,47598
dgu_meco,timed_endpoints,35190
dgu_meco,wire_length_um,474916
