name,figure,value
evaporite,bench_cycles_per_sample_pair,2
evaporite,bench_map_lags,48
evaporite,bench_subsums_per_map,16
evaporite,cell_area_um2,991693
evaporite,core_area_um2,3.19598e+06
evaporite,die_area_um2,6.31869e+06
evaporite,excepted_endpoints,19416
evaporite,exceptions,23
evaporite,hold_slack_ns,0.091077
evaporite,max_delays_ns,170
evaporite,period_ns,8.333
evaporite,power_mw,48.1336
evaporite,setup_slack_ns,0.489258
evaporite,synth_cells,40144
evaporite,timed_endpoints,85234
evaporite,wire_length_um,2.63914e+06
evaporite64,bench_cycles_per_sample_pair,2
evaporite64,bench_map_lags,64
evaporite64,bench_subsums_per_map,16
evaporite64,cell_area_um2,1.17098e+06
evaporite64,core_area_um2,3.57165e+06
evaporite64,die_area_um2,6.8422e+06
evaporite64,excepted_endpoints,22622
evaporite64,exceptions,23
evaporite64,hold_slack_ns,0.103225
evaporite64,max_delays_ns,170
evaporite64,period_ns,8.333
evaporite64,power_mw,57.0649
evaporite64,setup_slack_ns,0.352934
evaporite64,synth_cells,46606
evaporite64,timed_endpoints,101296
evaporite64,wire_length_um,2.98623e+06
evaporite64-power,bench_cycles_per_sample_pair,2
evaporite64-power,bench_map_lags,64
evaporite64-power,bench_subsums_per_map,16
evaporite64-power,cell_area_um2,1.16372e+06
evaporite64-power,core_area_um2,3.57165e+06
evaporite64-power,core_power_mw,39.2642
evaporite64-power,die_area_um2,6.8422e+06
evaporite64-power,excepted_endpoints,22696
evaporite64-power,exceptions,23
evaporite64-power,hold_slack_ns,0.094859
evaporite64-power,max_delays_ns,170
evaporite64-power,period_ns,8.333
evaporite64-power,power_mw,46.1145
evaporite64-power,setup_slack_ns,0.437712
evaporite64-power,synth_cells,45896
evaporite64-power,timed_endpoints,102026
evaporite64-power,wire_length_um,2.96604e+06
