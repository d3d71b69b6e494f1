name,figure,value
mazzano,bench_engine_load_pct,36.43
mazzano,bench_idle_end_ns,201295
mazzano,bench_idle_start_ns,1295
mazzano,bench_sf12_window_cycles,28713
mazzano,bench_workload_end_ns,4.84429e+06
mazzano,bench_workload_start_ns,738241
mazzano,cell_area_um2,799624
mazzano,core_area_um2,7.24342e+06
mazzano,die_area_um2,1.20937e+07
mazzano,excepted_endpoints,3098
mazzano,exceptions,23
mazzano,hold_slack_ns,0.136854
mazzano,max_delays_ns,10
mazzano,period_ns,10
mazzano,power_mw,18.3582
mazzano,setup_slack_ns,0.222311
mazzano,synth_cells,30652
mazzano,timed_endpoints,68273
mazzano,wire_length_um,3.87567e+06
