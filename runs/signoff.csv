name,figure,value
rce_slice,bench_latency_cycles,13
rce_slice,bench_mpps,900.1
rce_slice,cell_area_um2,2993.01
rce_slice,core_area_um2,10902.6
rce_slice,die_area_um2,11824.5
rce_slice,excepted_endpoints,0
rce_slice,exceptions,2
rce_slice,hold_slack_ns,0.011768
rce_slice,period_ns,1.111
rce_slice,power_mw,15.2325
rce_slice,setup_slack_ns,0.137952
rce_slice,synth_cells,14046
rce_slice,timed_endpoints,21742
rce_slice,wire_length_um,134353
