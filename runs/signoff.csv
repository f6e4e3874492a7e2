name,figure,value
channel_estimator,bench_finish_cycles,1039
channel_estimator,bench_peak_from_ns,385504
channel_estimator,bench_peak_to_ns,502652
channel_estimator,bench_symbol_cycles,1046
channel_estimator,cell_area_um2,641392
channel_estimator,core_area_um2,4.53693e+06
channel_estimator,die_area_um2,4.6869e+06
channel_estimator,excepted_endpoints,9688
channel_estimator,exceptions,10
channel_estimator,hold_slack_ns,0.096201
channel_estimator,max_delays_ns,8
channel_estimator,period_ns,8
channel_estimator,power_mw,126.37
channel_estimator,setup_slack_ns,0.327028
channel_estimator,synth_cells,31104
channel_estimator,timed_endpoints,31877
channel_estimator,wire_length_um,3.33899e+06
channel_estimator_eco,bench_finish_cycles,1039
channel_estimator_eco,bench_peak_from_ns,387512
channel_estimator_eco,bench_peak_to_ns,539044
channel_estimator_eco,bench_symbol_cycles,1391
channel_estimator_eco,cell_area_um2,617790
channel_estimator_eco,core_area_um2,4.53693e+06
channel_estimator_eco,die_area_um2,4.6869e+06
channel_estimator_eco,excepted_endpoints,9292
channel_estimator_eco,exceptions,10
channel_estimator_eco,hold_slack_ns,0.065859
channel_estimator_eco,max_delays_ns,8
channel_estimator_eco,period_ns,8
channel_estimator_eco,power_mw,91.2798
channel_estimator_eco,setup_slack_ns,0.270981
channel_estimator_eco,synth_cells,29933
channel_estimator_eco,timed_endpoints,30675
channel_estimator_eco,wire_length_um,3.28821e+06
