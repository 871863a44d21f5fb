name,figure,value
callington_cov,bench_refresh_cycles,150071
callington_cov,bench_snapshot_cycles,18
callington_cov,cell_area_um2,1.28624e+06
callington_cov,core_area_um2,3.68722e+06
callington_cov,die_area_um2,3.77657e+06
callington_cov,excepted_endpoints,20648
callington_cov,exceptions,15
callington_cov,hold_slack_ns,0.022354
callington_cov,max_delays_ns,27.2338
callington_cov,period_ns,7.23379
callington_cov,power_mw,124.757
callington_cov,setup_slack_ns,0.278864
callington_cov,synth_cells,142859
callington_cov,timed_endpoints,50060
callington_cov,wire_length_um,5.29374e+06
callington_cov_eco,bench_refresh_cycles,150071
callington_cov_eco,bench_snapshot_cycles,18
callington_cov_eco,cell_area_um2,1.28654e+06
callington_cov_eco,core_area_um2,3.68722e+06
callington_cov_eco,die_area_um2,3.77657e+06
callington_cov_eco,excepted_endpoints,20648
callington_cov_eco,exceptions,15
callington_cov_eco,hold_slack_ns,0.022353
callington_cov_eco,max_delays_ns,26.9444
callington_cov_eco,period_ns,6.94444
callington_cov_eco,power_mw,129.964
callington_cov_eco,setup_slack_ns,0.076468
callington_cov_eco,synth_cells,142859
callington_cov_eco,timed_endpoints,50060
callington_cov_eco,wire_length_um,5.29408e+06
