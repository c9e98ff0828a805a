name,figure,value
ocm_slice,bench_accesses_per_kcycle,999
ocm_slice,bench_idle_read_latency,6
ocm_slice,cell_area_um2,11106.3
ocm_slice,core_area_um2,38414.9
ocm_slice,die_area_um2,39020.3
ocm_slice,excepted_endpoints,0
ocm_slice,exceptions,2
ocm_slice,hold_slack_ns,0.003568
ocm_slice,period_ns,0.714
ocm_slice,power_mw,135.104
ocm_slice,setup_slack_ns,0.008792
ocm_slice,synth_cells,48189
ocm_slice,timed_endpoints,53718
ocm_slice,wire_length_um,592455
