name,figure,value
mazzano,bench_engine_load_pct,36.43
mazzano,bench_idle_end_ns,242195
mazzano,bench_idle_start_ns,42195
mazzano,bench_sf12_window_cycles,28713
mazzano,bench_workload_end_ns,4.84429e+06
mazzano,bench_workload_start_ns,738241
mazzano,cell_area_um2,754348
mazzano,core_area_um2,7.24342e+06
mazzano,die_area_um2,1.20937e+07
mazzano,excepted_endpoints,2830
mazzano,exceptions,23
mazzano,hold_slack_ns,0.139802
mazzano,max_delays_ns,10
mazzano,period_ns,10
mazzano,power_mw,17.8172
mazzano,setup_slack_ns,0.662717
mazzano,synth_cells,30963
mazzano,timed_endpoints,68539
mazzano,wire_length_um,3.3159e+06
mazzano-eco,bench_engine_load_pct,36.43
mazzano-eco,bench_idle_end_ns,242195
mazzano-eco,bench_idle_start_ns,42195
mazzano-eco,bench_sf12_window_cycles,28713
mazzano-eco,bench_workload_end_ns,4.84429e+06
mazzano-eco,bench_workload_start_ns,738241
mazzano-eco,cell_area_um2,754903
mazzano-eco,core_area_um2,7.24342e+06
mazzano-eco,die_area_um2,1.20937e+07
mazzano-eco,excepted_endpoints,2850
mazzano-eco,exceptions,23
mazzano-eco,hold_slack_ns,0.139802
mazzano-eco,max_delays_ns,10
mazzano-eco,period_ns,10
mazzano-eco,power_mw,17.8186
mazzano-eco,setup_slack_ns,0.661935
mazzano-eco,synth_cells,31073
mazzano-eco,timed_endpoints,68569
mazzano-eco,wire_length_um,3.31985e+06
mazzano-eco3,bench_engine_load_pct,36.43
mazzano-eco3,bench_idle_end_ns,242195
mazzano-eco3,bench_idle_start_ns,42195
mazzano-eco3,bench_sf12_window_cycles,28713
mazzano-eco3,bench_workload_end_ns,4.84429e+06
mazzano-eco3,bench_workload_start_ns,738241
mazzano-eco3,cell_area_um2,755115
mazzano-eco3,core_area_um2,7.24342e+06
mazzano-eco3,die_area_um2,1.20937e+07
mazzano-eco3,excepted_endpoints,2850
mazzano-eco3,exceptions,23
mazzano-eco3,hold_slack_ns,0.139802
mazzano-eco3,max_delays_ns,10
mazzano-eco3,period_ns,10
mazzano-eco3,power_mw,17.8201
mazzano-eco3,setup_slack_ns,0.497596
mazzano-eco3,synth_cells,30909
mazzano-eco3,timed_endpoints,68569
mazzano-eco3,wire_length_um,3.32977e+06
