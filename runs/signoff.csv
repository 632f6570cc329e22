name,figure,value
vxr_a,bench_copy_rate_pct,100
vxr_a,bench_latency_cycles,12
vxr_a,bench_lookup_rate_pct,100
vxr_a,cell_area_um2,8290.03
vxr_a,core_area_um2,86976.1
vxr_a,die_area_um2,89565.5
vxr_a,excepted_endpoints,4
vxr_a,exceptions,5
vxr_a,hold_slack_ns,0.003045
vxr_a,max_delays_ns,1
vxr_a,period_ns,1
vxr_a,power_mw,186.964
vxr_a,setup_slack_ns,0.000414
vxr_a,synth_cells,33243
vxr_a,timed_endpoints,57430
vxr_a,wire_length_um,839824
vxr_b,bench_copy_rate_pct,100
vxr_b,bench_latency_cycles,12
vxr_b,bench_lookup_rate_pct,100
vxr_b,cell_area_um2,8507.04
vxr_b,core_area_um2,73420.2
vxr_b,die_area_um2,75835.8
vxr_b,excepted_endpoints,4
vxr_b,exceptions,5
vxr_b,hold_slack_ns,0.003165
vxr_b,max_delays_ns,1
vxr_b,period_ns,1
vxr_b,power_mw,187.271
vxr_b,setup_slack_ns,0.017529
vxr_b,synth_cells,33243
vxr_b,timed_endpoints,57430
vxr_b,wire_length_um,875608
