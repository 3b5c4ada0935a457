name,figure,value
fdm,bench_beats_per_cycle_pct,100
fdm,bench_line_rate_pct,100
fdm,bench_offered_beats_per_cycle_pct,98
fdm,bench_read_port_beats_per_cycle_pct,98
fdm,bench_steady_end_ns,10567.8
fdm,bench_steady_start_ns,2375.8
fdm,cell_area_um2,5624.93
fdm,core_area_um2,42816.7
fdm,die_area_um2,44672.7
fdm,excepted_endpoints,612
fdm,exceptions,20
fdm,hold_slack_ns,0.00271
fdm,max_delays_ns,0.9
fdm,period_ns,0.98
fdm,power_mw,118.832
fdm,setup_slack_ns,0.011907
fdm,synth_cells,31270
fdm,timed_endpoints,39282
fdm,wire_length_um,445631
fdm_eco,bench_beats_per_cycle_pct,100
fdm_eco,bench_line_rate_pct,100
fdm_eco,bench_offered_beats_per_cycle_pct,98
fdm_eco,bench_read_port_beats_per_cycle_pct,98
fdm_eco,bench_steady_end_ns,10567.8
fdm_eco,bench_steady_start_ns,2375.8
fdm_eco,cell_area_um2,5624.96
fdm_eco,core_area_um2,42816.7
fdm_eco,die_area_um2,44672.7
fdm_eco,excepted_endpoints,612
fdm_eco,exceptions,20
fdm_eco,hold_slack_ns,0.00271
fdm_eco,max_delays_ns,0.9
fdm_eco,period_ns,0.943
fdm_eco,power_mw,120.524
fdm_eco,setup_slack_ns,0.003402
fdm_eco,synth_cells,31270
fdm_eco,timed_endpoints,39282
fdm_eco,wire_length_um,445630
