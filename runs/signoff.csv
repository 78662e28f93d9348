name,figure,value
dir_slice,bench_requests_per_kcycle,1000
dir_slice,bench_uncontended_latency_cycles,6
dir_slice,cell_area_um2,914496
dir_slice,core_area_um2,2.31791e+06
dir_slice,die_area_um2,2.36542e+06
dir_slice,excepted_endpoints,2766
dir_slice,exceptions,10
dir_slice,hold_slack_ns,-0.052694
dir_slice,max_delays_ns,7.5
dir_slice,period_ns,7.5
dir_slice,power_mw,88.546
dir_slice,setup_slack_ns,-5.86786
dir_slice,synth_cells,42485
dir_slice,timed_endpoints,28028
dir_slice,wire_length_um,4.14291e+06
