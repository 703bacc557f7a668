name,figure,value
acl_slice,bench_cycles,38134
acl_slice,bench_latency_cycles,12
acl_slice,bench_lookup_rate_pct,75
acl_slice,bench_peak_lookup_rate_pct,100
acl_slice,cell_area_um2,3916.04
acl_slice,core_area_um2,39009.2
acl_slice,die_area_um2,39867.9
acl_slice,excepted_endpoints,0
acl_slice,exceptions,3
acl_slice,hold_slack_ns,0.01386
acl_slice,period_ns,0.908
acl_slice,power_mw,34.7596
acl_slice,setup_slack_ns,0.049268
acl_slice,synth_cells,19304
acl_slice,timed_endpoints,54885
acl_slice,wire_length_um,396164
acl_top,bench_cycles,38134
acl_top,bench_latency_cycles,12
acl_top,bench_lookup_rate_pct,75
acl_top,bench_peak_lookup_rate_pct,100
acl_top,cell_area_um2,3739.3
acl_top,core_area_um2,184693
acl_top,die_area_um2,188425
acl_top,excepted_endpoints,1562
acl_top,exceptions,19
acl_top,hold_slack_ns,0.013958
acl_top,max_delays_ns,0.908
acl_top,multicycles,2
acl_top,period_ns,0.908
acl_top,power_mw,150.756
acl_top,setup_slack_ns,0.038625
acl_top,synth_cells,15690
acl_top,timed_endpoints,62782
acl_top,wire_length_um,363895
acl_top_idcode_trial,bench_cycles,38134
acl_top_idcode_trial,bench_latency_cycles,12
acl_top_idcode_trial,bench_lookup_rate_pct,75
acl_top_idcode_trial,bench_peak_lookup_rate_pct,100
acl_top_idcode_trial,cell_area_um2,3753.04
acl_top_idcode_trial,core_area_um2,184693
acl_top_idcode_trial,die_area_um2,188425
acl_top_idcode_trial,excepted_endpoints,1562
acl_top_idcode_trial,exceptions,19
acl_top_idcode_trial,hold_slack_ns,0.013512
acl_top_idcode_trial,max_delays_ns,0.908
acl_top_idcode_trial,multicycles,2
acl_top_idcode_trial,period_ns,0.908
acl_top_idcode_trial,power_mw,152.449
acl_top_idcode_trial,setup_slack_ns,0.054376
acl_top_idcode_trial,synth_cells,15708
acl_top_idcode_trial,timed_endpoints,62782
acl_top_idcode_trial,wire_length_um,359344
