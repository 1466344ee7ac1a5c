name,figure,value
erg,bench_event_interval_cycles,4.502
erg,bench_event_interval_selfmatch_cycles,4.509
erg,bench_event_interval_shared_cycles,4.501
erg,bench_report_latency_chained_cycles,10
erg,bench_report_latency_cycles,10
erg,bench_report_latency_dropped_buy_cycles,11
erg,bench_report_latency_rated_cycles,10
erg,bench_workload_end_ns,74939
erg,bench_workload_start_ns,64531
erg,cell_area_um2,13171.3
erg,core_area_um2,42114.5
erg,die_area_um2,43958.4
erg,excepted_endpoints,318
erg,exceptions,10
erg,hold_slack_ns,0.007739
erg,max_delays_ns,10.888
erg,period_ns,0.888
erg,power_mw,103.044
erg,setup_slack_ns,0.010548
erg,synth_cells,69411
erg,timed_endpoints,82779
erg,wire_length_um,921955
erg_b0,bench_event_interval_cycles,4.502
erg_b0,bench_event_interval_selfmatch_cycles,4.509
erg_b0,bench_event_interval_shared_cycles,4.501
erg_b0,bench_report_latency_chained_cycles,10
erg_b0,bench_report_latency_cycles,10
erg_b0,bench_report_latency_dropped_buy_cycles,11
erg_b0,bench_report_latency_rated_cycles,10
erg_b0,bench_workload_end_ns,74939
erg_b0,bench_workload_start_ns,64531
erg_b0,cell_area_um2,13171.3
erg_b0,core_area_um2,42114.5
erg_b0,die_area_um2,43958.4
erg_b0,excepted_endpoints,318
erg_b0,exceptions,10
erg_b0,hold_slack_ns,0.008023
erg_b0,max_delays_ns,10.888
erg_b0,period_ns,0.888
erg_b0,power_mw,103.057
erg_b0,setup_slack_ns,0.011605
erg_b0,synth_cells,69345
erg_b0,timed_endpoints,82781
erg_b0,wire_length_um,922617
