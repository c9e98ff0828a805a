name,figure,value
ocm_slice,bench_accesses_per_kcycle,999
ocm_slice,bench_idle_read_latency,6
ocm_slice,cell_area_um2,11374.4
ocm_slice,core_area_um2,38414.9
ocm_slice,die_area_um2,39020.3
ocm_slice,excepted_endpoints,0
ocm_slice,exceptions,2
ocm_slice,hold_slack_ns,0.010348
ocm_slice,period_ns,0.714
ocm_slice,power_mw,134.391
ocm_slice,setup_slack_ns,0.006626
ocm_slice,synth_cells,47747
ocm_slice,timed_endpoints,53718
ocm_slice,wire_length_um,575692
ocm_top,bench_accesses_per_kcycle,2608
ocm_top,bench_idle_read_latency,11
ocm_top,bench_stream_accesses_per_kcycle,1000
ocm_top,bench_workload_end_ns,2604
ocm_top,bench_workload_start_ns,462
ocm_top,cell_area_um2,20860.9
ocm_top,core_area_um2,222613
ocm_top,die_area_um2,223655
ocm_top,excepted_endpoints,984
ocm_top,exceptions,18
ocm_top,hold_slack_ns,0.006831
ocm_top,max_delays_ns,2.142
ocm_top,period_ns,0.714
ocm_top,power_mw,634.224
ocm_top,setup_slack_ns,0.014638
ocm_top,synth_cells,77269
ocm_top,timed_endpoints,105308
ocm_top,wire_length_um,1.71887e+06
