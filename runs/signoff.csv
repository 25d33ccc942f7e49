name,figure,value
rce_slice,bench_latency_cycles,13
rce_slice,bench_mpps,900.1
rce_slice,cell_area_um2,2787.04
rce_slice,core_area_um2,10510.7
rce_slice,die_area_um2,11331.8
rce_slice,excepted_endpoints,0
rce_slice,exceptions,2
rce_slice,hold_slack_ns,0.011606
rce_slice,period_ns,1.111
rce_slice,power_mw,13.1972
rce_slice,setup_slack_ns,0.147529
rce_slice,synth_cells,13144
rce_slice,timed_endpoints,20690
rce_slice,wire_length_um,123023
rce_slice_1ghz,bench_latency_cycles,13
rce_slice_1ghz,bench_mpps,1000
rce_slice_1ghz,cell_area_um2,2816.29
rce_slice_1ghz,core_area_um2,10510.7
rce_slice_1ghz,die_area_um2,11331.8
rce_slice_1ghz,excepted_endpoints,0
rce_slice_1ghz,exceptions,2
rce_slice_1ghz,hold_slack_ns,0.013247
rce_slice_1ghz,period_ns,1
rce_slice_1ghz,power_mw,14.7135
rce_slice_1ghz,setup_slack_ns,0.057015
rce_slice_1ghz,synth_cells,13492
rce_slice_1ghz,timed_endpoints,20738
rce_slice_1ghz,wire_length_um,122499
rce_top,bench_latency_cycles,13
rce_top,bench_mpps,900.1
rce_top,cell_area_um2,2817.28
rce_top,core_area_um2,109411
rce_top,die_area_um2,114915
rce_top,excepted_endpoints,8
rce_top,exceptions,6
rce_top,hold_slack_ns,0.011152
rce_top,max_delays_ns,1.111
rce_top,period_ns,1.111
rce_top,power_mw,112.066
rce_top,setup_slack_ns,0.117151
rce_top,synth_cells,9928
rce_top,timed_endpoints,16340
rce_top,wire_length_um,268781
rce_top_1ghz,bench_latency_cycles,13
rce_top_1ghz,bench_mpps,1000
rce_top_1ghz,cell_area_um2,2795.99
rce_top_1ghz,core_area_um2,109411
rce_top_1ghz,die_area_um2,114915
rce_top_1ghz,excepted_endpoints,8
rce_top_1ghz,exceptions,6
rce_top_1ghz,hold_slack_ns,0.011546
rce_top_1ghz,max_delays_ns,1
rce_top_1ghz,period_ns,1
rce_top_1ghz,power_mw,124.413
rce_top_1ghz,setup_slack_ns,0.069821
rce_top_1ghz,synth_cells,10306
rce_top_1ghz,timed_endpoints,16398
rce_top_1ghz,wire_length_um,274147
rce_top_1ghz_eco2,bench_latency_cycles,13
rce_top_1ghz_eco2,bench_mpps,1000
rce_top_1ghz_eco2,cell_area_um2,2795.99
rce_top_1ghz_eco2,core_area_um2,109411
rce_top_1ghz_eco2,die_area_um2,114915
rce_top_1ghz_eco2,excepted_endpoints,8
rce_top_1ghz_eco2,exceptions,6
rce_top_1ghz_eco2,hold_slack_ns,0.013434
rce_top_1ghz_eco2,max_delays_ns,1
rce_top_1ghz_eco2,period_ns,1
rce_top_1ghz_eco2,power_mw,124.607
rce_top_1ghz_eco2,setup_slack_ns,0.069195
rce_top_1ghz_eco2,synth_cells,10255
rce_top_1ghz_eco2,timed_endpoints,16400
rce_top_1ghz_eco2,wire_length_um,274469
rce_top_1ghz_eco3,bench_latency_cycles,13
rce_top_1ghz_eco3,bench_mpps,1000
rce_top_1ghz_eco3,cell_area_um2,2795.99
rce_top_1ghz_eco3,core_area_um2,109411
rce_top_1ghz_eco3,die_area_um2,114915
rce_top_1ghz_eco3,excepted_endpoints,8
rce_top_1ghz_eco3,exceptions,6
rce_top_1ghz_eco3,hold_slack_ns,0.013532
rce_top_1ghz_eco3,max_delays_ns,1
rce_top_1ghz_eco3,period_ns,1
rce_top_1ghz_eco3,power_mw,124.609
rce_top_1ghz_eco3,setup_slack_ns,0.069189
rce_top_1ghz_eco3,synth_cells,10249
rce_top_1ghz_eco3,timed_endpoints,16400
rce_top_1ghz_eco3,wire_length_um,274709
rce_top_eco1,bench_latency_cycles,13
rce_top_eco1,bench_mpps,900.1
rce_top_eco1,cell_area_um2,2818.56
rce_top_eco1,core_area_um2,109411
rce_top_eco1,die_area_um2,114915
rce_top_eco1,excepted_endpoints,8
rce_top_eco1,exceptions,6
rce_top_eco1,hold_slack_ns,0.011152
rce_top_eco1,max_delays_ns,1.111
rce_top_eco1,period_ns,1.111
rce_top_eco1,power_mw,112.066
rce_top_eco1,setup_slack_ns,0.117151
rce_top_eco1,synth_cells,9996
rce_top_eco1,timed_endpoints,16344
rce_top_eco1,wire_length_um,269055
rce_top_eco3,bench_latency_cycles,13
rce_top_eco3,bench_mpps,900.1
rce_top_eco3,cell_area_um2,2818.96
rce_top_eco3,core_area_um2,109411
rce_top_eco3,die_area_um2,114915
rce_top_eco3,excepted_endpoints,8
rce_top_eco3,exceptions,6
rce_top_eco3,hold_slack_ns,0.011152
rce_top_eco3,max_delays_ns,1.111
rce_top_eco3,period_ns,1.111
rce_top_eco3,power_mw,112.068
rce_top_eco3,setup_slack_ns,0.116639
rce_top_eco3,synth_cells,10019
rce_top_eco3,timed_endpoints,16344
rce_top_eco3,wire_length_um,269241
