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
