name,figure,value
erg,bench_event_interval_cycles,4.535
erg,bench_event_interval_selfmatch_cycles,4.533
erg,bench_event_interval_shared_cycles,4.641
erg,bench_report_latency_cycles,10
erg,bench_report_latency_rated_cycles,11
erg,bench_workload_end_ns,74875
erg,bench_workload_start_ns,64391
erg,cell_area_um2,13670.5
erg,core_area_um2,42114.5
erg,die_area_um2,43958.4
erg,excepted_endpoints,308
erg,exceptions,10
erg,hold_slack_ns,0.004991
erg,max_delays_ns,10.888
erg,period_ns,0.888
erg,power_mw,106.337
erg,setup_slack_ns,0.018686
erg,synth_cells,69727
erg,timed_endpoints,82264
erg,wire_length_um,903517
erg_b0,bench_event_interval_cycles,4.535
erg_b0,bench_event_interval_selfmatch_cycles,4.533
erg_b0,bench_event_interval_shared_cycles,4.641
erg_b0,bench_report_latency_cycles,10
erg_b0,bench_report_latency_rated_cycles,11
erg_b0,bench_workload_end_ns,74875
erg_b0,bench_workload_start_ns,64391
erg_b0,cell_area_um2,13670.5
erg_b0,core_area_um2,42114.5
erg_b0,die_area_um2,43958.4
erg_b0,excepted_endpoints,308
erg_b0,exceptions,10
erg_b0,hold_slack_ns,0.005319
erg_b0,max_delays_ns,10.888
erg_b0,period_ns,0.888
erg_b0,power_mw,106.347
erg_b0,setup_slack_ns,0.012215
erg_b0,synth_cells,69739
erg_b0,timed_endpoints,82266
erg_b0,wire_length_um,904112
