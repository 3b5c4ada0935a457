name,figure,value
fdm,bench_beats_per_cycle_pct,100
fdm,bench_line_rate_pct,100
fdm,bench_offered_beats_per_cycle_pct,98
fdm,bench_read_port_beats_per_cycle_pct,98
fdm,bench_steady_end_ns,10567.8
fdm,bench_steady_start_ns,2375.8
fdm,cell_area_um2,5721.86
fdm,core_area_um2,42816.7
fdm,die_area_um2,44672.7
fdm,excepted_endpoints,612
fdm,exceptions,20
fdm,hold_slack_ns,0.003254
fdm,max_delays_ns,0.9
fdm,period_ns,0.98
fdm,power_mw,118.835
fdm,setup_slack_ns,0.005396
fdm,synth_cells,31270
fdm,timed_endpoints,39282
fdm,wire_length_um,446955
fdm_eco,bench_beats_per_cycle_pct,100
fdm_eco,bench_line_rate_pct,100
fdm_eco,bench_offered_beats_per_cycle_pct,98
fdm_eco,bench_read_port_beats_per_cycle_pct,98
fdm_eco,bench_steady_end_ns,10567.8
fdm_eco,bench_steady_start_ns,2375.8
fdm_eco,cell_area_um2,5721.89
fdm_eco,core_area_um2,42816.7
fdm_eco,die_area_um2,44672.7
fdm_eco,excepted_endpoints,612
fdm_eco,exceptions,20
fdm_eco,hold_slack_ns,0.003254
fdm_eco,max_delays_ns,0.9
fdm_eco,period_ns,0.943
fdm_eco,power_mw,120.528
fdm_eco,setup_slack_ns,0.003525
fdm_eco,synth_cells,31270
fdm_eco,timed_endpoints,39282
fdm_eco,wire_length_um,446954
fdm_eco_fix,bench_beats_per_cycle_pct,100
fdm_eco_fix,bench_line_rate_pct,100
fdm_eco_fix,bench_offered_beats_per_cycle_pct,98
fdm_eco_fix,bench_read_port_beats_per_cycle_pct,98
fdm_eco_fix,bench_steady_end_ns,10567.8
fdm_eco_fix,bench_steady_start_ns,2375.8
fdm_eco_fix,cell_area_um2,5721.89
fdm_eco_fix,core_area_um2,42816.7
fdm_eco_fix,die_area_um2,44672.7
fdm_eco_fix,excepted_endpoints,612
fdm_eco_fix,exceptions,20
fdm_eco_fix,hold_slack_ns,0.003254
fdm_eco_fix,max_delays_ns,0.9
fdm_eco_fix,period_ns,0.943
fdm_eco_fix,power_mw,120.527
fdm_eco_fix,setup_slack_ns,0.003543
fdm_eco_fix,synth_cells,31267
fdm_eco_fix,timed_endpoints,39282
fdm_eco_fix,wire_length_um,447182
fdm_fix,bench_beats_per_cycle_pct,100
fdm_fix,bench_line_rate_pct,100
fdm_fix,bench_offered_beats_per_cycle_pct,98
fdm_fix,bench_read_port_beats_per_cycle_pct,98
fdm_fix,bench_steady_end_ns,10567.8
fdm_fix,bench_steady_start_ns,2375.8
fdm_fix,cell_area_um2,5721.86
fdm_fix,core_area_um2,42816.7
fdm_fix,die_area_um2,44672.7
fdm_fix,excepted_endpoints,612
fdm_fix,exceptions,20
fdm_fix,hold_slack_ns,0.003254
fdm_fix,max_delays_ns,0.9
fdm_fix,period_ns,0.98
fdm_fix,power_mw,118.832
fdm_fix,setup_slack_ns,0.005418
fdm_fix,synth_cells,31267
fdm_fix,timed_endpoints,39282
fdm_fix,wire_length_um,447183
