name,figure,value
natural_prd,bench_latency_per_root,9247
natural_prd,bench_latency_spread_cycles,0
natural_prd,bench_root_cycles,36672
natural_prd,cell_area_um2,9732.54
natural_prd,core_area_um2,40474.9
natural_prd,die_area_um2,42367.7
natural_prd,excepted_endpoints,1356
natural_prd,exceptions,20
natural_prd,hold_slack_ns,0.005217
natural_prd,max_delays_ns,12.941
natural_prd,period_ns,0.941
natural_prd,power_mw,82.803
natural_prd,setup_slack_ns,0.101613
natural_prd,synth_cells,52781
natural_prd,timed_endpoints,58660
natural_prd,wire_length_um,361637
natural_prd_eco,bench_latency_per_root,9247
natural_prd_eco,bench_latency_spread_cycles,0
natural_prd_eco,bench_root_cycles,36672
natural_prd_eco,cell_area_um2,9801.52
natural_prd_eco,cells_moved_beyond_resized,0
natural_prd_eco,core_area_um2,40474.9
natural_prd_eco,die_area_um2,42367.7
natural_prd_eco,excepted_endpoints,1356
natural_prd_eco,exceptions,20
natural_prd_eco,hold_slack_ns,0.007042
natural_prd_eco,max_delays_ns,12.941
natural_prd_eco,period_ns,0.941
natural_prd_eco,power_mw,82.7714
natural_prd_eco,setup_slack_ns,0.029793
natural_prd_eco,synth_cells,54264
natural_prd_eco,timed_endpoints,58660
natural_prd_eco,wire_length_um,374227
natural_prd_fast,bench_latency_per_root,9247
natural_prd_fast,bench_latency_spread_cycles,0
natural_prd_fast,bench_root_cycles,36680
natural_prd_fast,cell_area_um2,9732.54
natural_prd_fast,core_area_um2,40474.9
natural_prd_fast,die_area_um2,42367.7
natural_prd_fast,excepted_endpoints,1356
natural_prd_fast,exceptions,20
natural_prd_fast,hold_slack_ns,0.005217
natural_prd_fast,max_delays_ns,12.869
natural_prd_fast,period_ns,0.869
natural_prd_fast,power_mw,86.1864
natural_prd_fast,setup_slack_ns,0.029613
natural_prd_fast,synth_cells,52781
natural_prd_fast,timed_endpoints,58660
natural_prd_fast,wire_length_um,361637
