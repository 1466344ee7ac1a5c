kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 2.0

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets in func
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "eg*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in func: scan_en is held low, 40% of each chain's own clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift: 40% of the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput and latency from the workload run
[[goal]]
figure = "bench_event_interval_cycles"
max = 5.0

[[goal]]
figure = "bench_report_latency_cycles"
max = 11

# worst first-report latency in the sustained full fan-out run at one event every 5 cycles, no bank conflicts
[[goal]]
figure = "bench_report_latency_rated_cycles"
max = 11

# worst first-report latency over the adversarial streams at one full fan-out event every 5 cycles,
# no bank conflicts: at least each event's first report to a session that took both drop copies of
# the previous event
[[goal]]
figure = "bench_report_latency_chained_cycles"
max = 11

# outline at 52% utilization, 1:1.6, from the frozen RTL's final routed database (165.7 x 265.1 um)
[[goal]]
figure = "die_area_um2"
max = 44000
