name,figure,value
erg,bench_event_interval_cycles,4.568
erg,bench_event_interval_selfmatch_cycles,4.729
erg,bench_event_interval_shared_cycles,4.788
erg,bench_report_latency_cycles,10
erg,bench_report_latency_rated_cycles,13
erg,bench_workload_end_ns,71401
erg,bench_workload_start_ns,60840
erg,cell_area_um2,13242.6
erg,core_area_um2,42227.4
erg,die_area_um2,44073.1
erg,excepted_endpoints,308
erg,exceptions,10
erg,hold_slack_ns,-0.027841
erg,max_delays_ns,10.888
erg,period_ns,0.888
erg,setup_slack_ns,-0.091594
erg,synth_cells,71039
erg,timed_endpoints,73898
erg,wire_length_um,862275
