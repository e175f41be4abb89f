name,figure,value
dmc,bench_read64_interval_clocks,16.17
dmc,bench_workload_end_ns,241704
dmc,bench_workload_start_ns,121704
dmc,cell_area_um2,1.31517e+06
dmc,core_area_um2,3.3307e+06
dmc,die_area_um2,3.41196e+06
dmc,excepted_endpoints,4682
dmc,exceptions,39
dmc,hold_slack_ns,0.098693
dmc,max_delays_ns,15
dmc,period_ns,7.1429
dmc,power_mw,129.865
dmc,setup_slack_ns,0.029095
dmc,synth_cells,43906
dmc,timed_endpoints,67941
dmc,wire_length_um,5.12142e+06
