name,figure,value
dru,bench_bist_cycles,5170
dru,bench_latency_cycles,14
dru,bench_mpixels_per_s,227.8
dru,cell_area_um2,111415
dru,core_area_um2,1.01198e+07
dru,die_area_um2,1.03766e+07
dru,excepted_endpoints,906
dru,exceptions,12
dru,hold_slack_ns,0.161633
dru,max_delays_ns,48.474
dru,period_ns,8.474
dru,power_mw,309.474
dru,setup_slack_ns,0.195375
dru,synth_cells,3440
dru,timed_endpoints,7359
dru,wire_length_um,877149
dru_eco,bench_bist_cycles,5170
dru_eco,bench_latency_cycles,14
dru_eco,bench_mpixels_per_s,227.8
dru_eco,cell_area_um2,106351
dru_eco,core_area_um2,1.01198e+07
dru_eco,die_area_um2,1.03766e+07
dru_eco,excepted_endpoints,906
dru_eco,exceptions,14
dru_eco,hold_slack_ns,0.060788
dru_eco,max_delays_ns,48.474
dru_eco,period_ns,8.474
dru_eco,power_mw,308.036
dru_eco,setup_slack_ns,0.199102
dru_eco,synth_cells,3440
dru_eco,timed_endpoints,7349
dru_eco,wire_length_um,940762
dru_lane,bench_bist_cycles,5170
dru_lane,bench_latency_cycles,14
dru_lane,bench_mpixels_per_s,227.8
dru_lane,cell_area_um2,450178
dru_lane,core_area_um2,2.27367e+06
dru_lane,die_area_um2,2.29367e+06
dru_lane,excepted_endpoints,0
dru_lane,exceptions,6
dru_lane,hold_slack_ns,0.041356
dru_lane,period_ns,8.474
dru_lane,power_mw,74.2139
dru_lane,setup_slack_ns,0.187715
dru_lane,synth_cells,21316
dru_lane,timed_endpoints,29342
dru_lane,wire_length_um,1.52699e+06
