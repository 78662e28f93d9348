name,figure,value
dir_slice,bench_requests_per_kcycle,1000
dir_slice,bench_uncontended_latency_cycles,6
dir_slice,cell_area_um2,924734
dir_slice,core_area_um2,2.31791e+06
dir_slice,die_area_um2,2.36542e+06
dir_slice,excepted_endpoints,2924
dir_slice,exceptions,10
dir_slice,hold_slack_ns,0.023037
dir_slice,max_delays_ns,7.5
dir_slice,period_ns,7.5
dir_slice,power_mw,87.8875
dir_slice,setup_slack_ns,-1.03736
dir_slice,synth_cells,43075
dir_slice,timed_endpoints,28510
dir_slice,wire_length_um,3.69375e+06
