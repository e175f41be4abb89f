name,figure,value
dmc,bench_read64_interval_clocks,16.17
dmc,bench_workload_end_ns,241704
dmc,bench_workload_start_ns,121704
dmc,cell_area_um2,1.31726e+06
dmc,core_area_um2,3.3307e+06
dmc,die_area_um2,3.41196e+06
dmc,excepted_endpoints,5736
dmc,exceptions,37
dmc,hold_slack_ns,0.094436
dmc,max_delays_ns,15
dmc,period_ns,7.1429
dmc,power_mw,126.843
dmc,setup_slack_ns,0.114048
dmc,synth_cells,44493
dmc,timed_endpoints,67926
dmc,wire_length_um,5.24404e+06
