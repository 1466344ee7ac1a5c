name,figure,value
erg,bench_event_interval_cycles,4.5
erg,bench_event_interval_selfmatch_cycles,4.501
erg,bench_event_interval_shared_cycles,4.501
erg,bench_report_latency_chained_cycles,10
erg,bench_report_latency_cycles,10
erg,bench_report_latency_rated_cycles,10
erg,bench_workload_end_ns,74793
erg,bench_workload_start_ns,64391
erg,cell_area_um2,13276.4
erg,core_area_um2,42114.5
erg,die_area_um2,43958.4
erg,excepted_endpoints,308
erg,exceptions,10
erg,hold_slack_ns,0.007393
erg,max_delays_ns,10.888
erg,period_ns,0.888
erg,power_mw,103.977
erg,setup_slack_ns,0.011197
erg,synth_cells,69303
erg,timed_endpoints,81682
erg,wire_length_um,918361
erg_b0,bench_event_interval_cycles,4.5
erg_b0,bench_event_interval_selfmatch_cycles,4.501
erg_b0,bench_event_interval_shared_cycles,4.501
erg_b0,bench_report_latency_chained_cycles,10
erg_b0,bench_report_latency_cycles,10
erg_b0,bench_report_latency_rated_cycles,10
erg_b0,bench_workload_end_ns,74793
erg_b0,bench_workload_start_ns,64391
erg_b0,cell_area_um2,13276.4
erg_b0,core_area_um2,42114.5
erg_b0,die_area_um2,43958.4
erg_b0,excepted_endpoints,308
erg_b0,exceptions,10
erg_b0,hold_slack_ns,0.007401
erg_b0,max_delays_ns,10.888
erg_b0,period_ns,0.888
erg_b0,power_mw,103.986
erg_b0,setup_slack_ns,0.01118
erg_b0,synth_cells,69238
erg_b0,timed_endpoints,81684
erg_b0,wire_length_um,918855
