name,figure,value
ptw,bench_cycles,17884
ptw,bench_idle_from_ns,550.5
ptw,bench_idle_to_ns,4569.3
ptw,bench_latency_out_cycles,300
ptw,bench_latency_request_cycles,34
ptw,bench_pixels_per_kcycle,888.9
ptw,cell_area_um2,17817.3
ptw,core_area_um2,55190.8
ptw,die_area_um2,56238.4
ptw,excepted_endpoints,0
ptw,exceptions,2
ptw,hold_slack_ns,0.012047
ptw,latency_out_spread_cycles,0
ptw,period_ns,0.925926
ptw,power_mw,74.061
ptw,setup_slack_ns,0.020957
ptw,synth_cells,93088
ptw,timed_endpoints,100960
ptw,wire_length_um,684749
ptw3,bench_cycles,17884
ptw3,bench_idle_from_ns,550.5
ptw3,bench_idle_to_ns,4569.3
ptw3,bench_latency_out_cycles,300
ptw3,bench_latency_request_cycles,40
ptw3,bench_pixels_per_kcycle,888.9
ptw3,cell_area_um2,19161.2
ptw3,core_area_um2,55814.3
ptw3,die_area_um2,56867.8
ptw3,excepted_endpoints,0
ptw3,exceptions,2
ptw3,hold_slack_ns,0.011141
ptw3,latency_out_spread_cycles,0
ptw3,period_ns,0.925926
ptw3,power_mw,81.1108
ptw3,setup_slack_ns,0.021899
ptw3,synth_cells,100820
ptw3,timed_endpoints,105580
ptw3,wire_length_um,715032
