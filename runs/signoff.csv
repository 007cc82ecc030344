name,figure,value
hawaiite_fex,bench_channel_hits_per_kcycle,132
hawaiite_fex,bench_cycles,45171
hawaiite_fex,bench_idle_end_ns,306525
hawaiite_fex,bench_idle_start_ns,6529
hawaiite_fex,bench_workload_end_ns,534400
hawaiite_fex,bench_workload_start_ns,420629
hawaiite_fex,cell_area_um2,790636
hawaiite_fex,core_area_um2,3.7504e+06
hawaiite_fex,die_area_um2,3.8322e+06
hawaiite_fex,excepted_endpoints,277
hawaiite_fex,exceptions,16
hawaiite_fex,hold_slack_ns,0.03097
hawaiite_fex,max_delays_ns,17.5
hawaiite_fex,period_ns,12.5
hawaiite_fex,power_mw,143.464
hawaiite_fex,setup_slack_ns,0.59072
hawaiite_fex,synth_cells,58471
hawaiite_fex,timed_endpoints,50296
hawaiite_fex,wire_length_um,3.81462e+06
