name,figure,value
dgu,bench_conflict_free_latency_cycles,12
dgu,bench_conflict_free_values_per_lane_cycle,1
dgu,bench_cycles,7276
dgu,cell_area_um2,7248.29
dgu,core_area_um2,25608.7
dgu,die_area_um2,26606.2
dgu,excepted_endpoints,13456
dgu,exceptions,19
dgu,hold_slack_ns,0.011016
dgu,max_delays_ns,11
dgu,period_ns,1
dgu,power_mw,62.271
dgu,setup_slack_ns,0.010086
dgu,synth_cells,47626
dgu,timed_endpoints,34944
dgu,wire_length_um,460169
