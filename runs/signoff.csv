name,figure,value
dir_slice,bench_requests_per_kcycle,1000
dir_slice,bench_uncontended_latency_cycles,6
dir_slice,cell_area_um2,983470
dir_slice,core_area_um2,2.31791e+06
dir_slice,die_area_um2,2.36542e+06
dir_slice,excepted_endpoints,2996
dir_slice,exceptions,10
dir_slice,hold_slack_ns,0.048968
dir_slice,max_delays_ns,7.5
dir_slice,period_ns,7.5
dir_slice,power_mw,70.9777
dir_slice,setup_slack_ns,0.030147
dir_slice,synth_cells,47607
dir_slice,timed_endpoints,29158
dir_slice,wire_length_um,4.03111e+06
dir_slice_revb,bench_requests_per_kcycle,1000
dir_slice_revb,bench_uncontended_latency_cycles,6
dir_slice_revb,cell_area_um2,1.00643e+06
dir_slice_revb,core_area_um2,2.31791e+06
dir_slice_revb,die_area_um2,2.36542e+06
dir_slice_revb,excepted_endpoints,3592
dir_slice_revb,exceptions,10
dir_slice_revb,hold_slack_ns,0.049486
dir_slice_revb,max_delays_ns,7.5
dir_slice_revb,period_ns,7.5
dir_slice_revb,power_mw,90.3424
dir_slice_revb,setup_slack_ns,0.043483
dir_slice_revb,synth_cells,46298
dir_slice_revb,timed_endpoints,29598
dir_slice_revb,wire_length_um,4.04668e+06
