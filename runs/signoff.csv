name,figure,value
callington_cov,bench_refresh_cycles,150071
callington_cov,bench_snapshot_cycles,18
callington_cov,cell_area_um2,1.27558e+06
callington_cov,core_area_um2,3.68722e+06
callington_cov,die_area_um2,3.77657e+06
callington_cov,excepted_endpoints,20646
callington_cov,exceptions,15
callington_cov,hold_slack_ns,0.05083
callington_cov,max_delays_ns,27.2338
callington_cov,period_ns,7.23379
callington_cov,power_mw,124.723
callington_cov,setup_slack_ns,0.282167
callington_cov,synth_cells,142486
callington_cov,timed_endpoints,50059
callington_cov,wire_length_um,5.26863e+06
callington_cov_eco,bench_refresh_cycles,150071
callington_cov_eco,bench_snapshot_cycles,18
callington_cov_eco,cell_area_um2,1.27571e+06
callington_cov_eco,core_area_um2,3.68722e+06
callington_cov_eco,die_area_um2,3.77657e+06
callington_cov_eco,excepted_endpoints,20646
callington_cov_eco,exceptions,15
callington_cov_eco,hold_slack_ns,0.050787
callington_cov_eco,max_delays_ns,26.9444
callington_cov_eco,period_ns,6.94444
callington_cov_eco,power_mw,129.919
callington_cov_eco,setup_slack_ns,0.032803
callington_cov_eco,synth_cells,142486
callington_cov_eco,timed_endpoints,50059
callington_cov_eco,wire_length_um,5.26873e+06
