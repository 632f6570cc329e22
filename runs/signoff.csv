name,figure,value
vxr_a,bench_copy_rate_pct,100
vxr_a,bench_latency_cycles,12
vxr_a,bench_lookup_rate_pct,100
vxr_a,cell_area_um2,8859.27
vxr_a,core_area_um2,86976.1
vxr_a,die_area_um2,89565.5
vxr_a,excepted_endpoints,4
vxr_a,exceptions,5
vxr_a,hold_slack_ns,-0.01095
vxr_a,max_delays_ns,1
vxr_a,period_ns,1
vxr_a,power_mw,186.844
vxr_a,setup_slack_ns,0.008821
vxr_a,synth_cells,33279
vxr_a,timed_endpoints,57430
vxr_a,wire_length_um,794193
