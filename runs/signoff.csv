name,figure,value
hawaiite_fex,bench_channel_hits_per_kcycle,132
hawaiite_fex,bench_cycles,45171
hawaiite_fex,bench_idle_end_ns,306525
hawaiite_fex,bench_idle_start_ns,6529
hawaiite_fex,bench_workload_end_ns,534400
hawaiite_fex,bench_workload_start_ns,420629
hawaiite_fex,cell_area_um2,811592
hawaiite_fex,core_area_um2,3.7504e+06
hawaiite_fex,die_area_um2,3.8322e+06
hawaiite_fex,excepted_endpoints,275
hawaiite_fex,exceptions,16
hawaiite_fex,hold_slack_ns,0.075498
hawaiite_fex,max_delays_ns,17.5
hawaiite_fex,period_ns,12.5
hawaiite_fex,power_mw,145.314
hawaiite_fex,setup_slack_ns,0.336989
hawaiite_fex,synth_cells,59456
hawaiite_fex,timed_endpoints,50501
hawaiite_fex,wire_length_um,4.01415e+06
hawaiite_fex_fast,bench_channel_hits_per_kcycle,133
hawaiite_fex_fast,bench_cycles,54849
hawaiite_fex_fast,bench_idle_end_ns,246220
hawaiite_fex_fast,bench_idle_start_ns,6229
hawaiite_fex_fast,bench_workload_end_ns,519500
hawaiite_fex_fast,bench_workload_start_ns,428280
hawaiite_fex_fast,cell_area_um2,827599
hawaiite_fex_fast,core_area_um2,3.7504e+06
hawaiite_fex_fast,die_area_um2,3.8322e+06
hawaiite_fex_fast,excepted_endpoints,275
hawaiite_fex_fast,exceptions,16
hawaiite_fex_fast,hold_slack_ns,0.025863
hawaiite_fex_fast,max_delays_ns,15
hawaiite_fex_fast,period_ns,10
hawaiite_fex_fast,power_mw,116.973
hawaiite_fex_fast,setup_slack_ns,0.260934
hawaiite_fex_fast,synth_cells,55406
hawaiite_fex_fast,timed_endpoints,57471
hawaiite_fex_fast,wire_length_um,4.10401e+06
hawaiite_fex_h256,bench_channel_hits_per_kcycle,133
hawaiite_fex_h256,bench_cycles,47171
hawaiite_fex_h256,bench_idle_end_ns,306525
hawaiite_fex_h256,bench_idle_start_ns,6529
hawaiite_fex_h256,bench_workload_end_ns,559413
hawaiite_fex_h256,bench_workload_start_ns,445632
hawaiite_fex_h256,cell_area_um2,804682
hawaiite_fex_h256,core_area_um2,3.70513e+06
hawaiite_fex_h256,die_area_um2,3.79959e+06
hawaiite_fex_h256,excepted_endpoints,279
hawaiite_fex_h256,exceptions,16
hawaiite_fex_h256,hold_slack_ns,0.061639
hawaiite_fex_h256,max_delays_ns,17.5
hawaiite_fex_h256,period_ns,12.5
hawaiite_fex_h256,power_mw,96.6428
hawaiite_fex_h256,setup_slack_ns,0.203391
hawaiite_fex_h256,synth_cells,51897
hawaiite_fex_h256,timed_endpoints,57437
hawaiite_fex_h256,wire_length_um,3.84036e+06
hawaiite_fex_lowpower,bench_channel_hits_per_kcycle,133
hawaiite_fex_lowpower,bench_cycles,47171
hawaiite_fex_lowpower,bench_idle_end_ns,306525
hawaiite_fex_lowpower,bench_idle_start_ns,6529
hawaiite_fex_lowpower,bench_workload_end_ns,559413
hawaiite_fex_lowpower,bench_workload_start_ns,445632
hawaiite_fex_lowpower,cell_area_um2,811620
hawaiite_fex_lowpower,core_area_um2,3.7504e+06
hawaiite_fex_lowpower,die_area_um2,3.8322e+06
hawaiite_fex_lowpower,excepted_endpoints,275
hawaiite_fex_lowpower,exceptions,16
hawaiite_fex_lowpower,hold_slack_ns,0.056099
hawaiite_fex_lowpower,max_delays_ns,17.5
hawaiite_fex_lowpower,period_ns,12.5
hawaiite_fex_lowpower,power_mw,98.8419
hawaiite_fex_lowpower,setup_slack_ns,0.427997
hawaiite_fex_lowpower,synth_cells,52010
hawaiite_fex_lowpower,timed_endpoints,57471
hawaiite_fex_lowpower,wire_length_um,4.00909e+06
hawaiite_fex_restorer,bench_channel_hits_per_kcycle,133
hawaiite_fex_restorer,bench_cycles,47171
hawaiite_fex_restorer,bench_idle_end_ns,306525
hawaiite_fex_restorer,bench_idle_start_ns,6529
hawaiite_fex_restorer,bench_workload_end_ns,559413
hawaiite_fex_restorer,bench_workload_start_ns,445632
hawaiite_fex_restorer,cell_area_um2,882725
hawaiite_fex_restorer,core_area_um2,3.7504e+06
hawaiite_fex_restorer,die_area_um2,3.8322e+06
hawaiite_fex_restorer,excepted_endpoints,275
hawaiite_fex_restorer,exceptions,16
hawaiite_fex_restorer,hold_slack_ns,0.063406
hawaiite_fex_restorer,max_delays_ns,17.5
hawaiite_fex_restorer,period_ns,12.5
hawaiite_fex_restorer,power_mw,154.177
hawaiite_fex_restorer,setup_slack_ns,0.259526
hawaiite_fex_restorer,synth_cells,62700
hawaiite_fex_restorer,timed_endpoints,56861
hawaiite_fex_restorer,wire_length_um,4.28008e+06
hawaiite_fex_restorer_metal,bench_channel_hits_per_kcycle,133
hawaiite_fex_restorer_metal,bench_cycles,47171
hawaiite_fex_restorer_metal,bench_idle_end_ns,306525
hawaiite_fex_restorer_metal,bench_idle_start_ns,6529
hawaiite_fex_restorer_metal,bench_workload_end_ns,559413
hawaiite_fex_restorer_metal,bench_workload_start_ns,445632
hawaiite_fex_restorer_metal,cell_area_um2,861993
hawaiite_fex_restorer_metal,core_area_um2,3.7504e+06
hawaiite_fex_restorer_metal,die_area_um2,3.8322e+06
hawaiite_fex_restorer_metal,excepted_endpoints,275
hawaiite_fex_restorer_metal,exceptions,16
hawaiite_fex_restorer_metal,hold_slack_ns,0.043191
hawaiite_fex_restorer_metal,max_delays_ns,17.5
hawaiite_fex_restorer_metal,period_ns,12.5
hawaiite_fex_restorer_metal,power_mw,152.138
hawaiite_fex_restorer_metal,setup_slack_ns,0.652893
hawaiite_fex_restorer_metal,synth_cells,62348
hawaiite_fex_restorer_metal,timed_endpoints,56861
hawaiite_fex_restorer_metal,wire_length_um,4.14762e+06
