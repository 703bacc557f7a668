name,figure,value
acl_slice,bench_cycles,38134
acl_slice,bench_latency_cycles,12
acl_slice,bench_lookup_rate_pct,75
acl_slice,bench_peak_lookup_rate_pct,100
acl_slice,cell_area_um2,3920.96
acl_slice,core_area_um2,39009.2
acl_slice,die_area_um2,39867.9
acl_slice,excepted_endpoints,0
acl_slice,exceptions,3
acl_slice,hold_slack_ns,0.013698
acl_slice,period_ns,1
acl_slice,power_mw,31.7191
acl_slice,setup_slack_ns,0.122188
acl_slice,synth_cells,19319
acl_slice,timed_endpoints,54885
acl_slice,wire_length_um,404134
