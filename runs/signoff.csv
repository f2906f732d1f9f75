name,figure,value
cuitzeo_mnc,bench_latency_cycles,454
cuitzeo_mnc,bench_symbols_per_valid_cycle,12
cuitzeo_mnc,cell_area_um2,8831.35
cuitzeo_mnc,core_area_um2,25194.2
cuitzeo_mnc,die_area_um2,26333.6
cuitzeo_mnc,excepted_endpoints,6635
cuitzeo_mnc,exceptions,12
cuitzeo_mnc,hold_slack_ns,0.002962
cuitzeo_mnc,latency_spread_cycles,0
cuitzeo_mnc,max_delays_ns,0.846
cuitzeo_mnc,period_ns,0.846
cuitzeo_mnc,power_mw,47.437
cuitzeo_mnc,setup_slack_ns,0.011545
cuitzeo_mnc,synth_cells,58088
cuitzeo_mnc,timed_endpoints,35630
cuitzeo_mnc,wire_length_um,376552
cuitzeo_mnc_eco,bench_latency_cycles,454
cuitzeo_mnc_eco,bench_symbols_per_valid_cycle,12
cuitzeo_mnc_eco,cell_area_um2,8831.35
cuitzeo_mnc_eco,core_area_um2,25194.2
cuitzeo_mnc_eco,die_area_um2,26333.6
cuitzeo_mnc_eco,excepted_endpoints,6635
cuitzeo_mnc_eco,exceptions,12
cuitzeo_mnc_eco,hold_slack_ns,0.002953
cuitzeo_mnc_eco,latency_spread_cycles,0
cuitzeo_mnc_eco,max_delays_ns,0.846
cuitzeo_mnc_eco,period_ns,0.846
cuitzeo_mnc_eco,power_mw,47.4372
cuitzeo_mnc_eco,setup_slack_ns,0.011545
cuitzeo_mnc_eco,synth_cells,57789
cuitzeo_mnc_eco,timed_endpoints,35630
cuitzeo_mnc_eco,wire_length_um,376775
