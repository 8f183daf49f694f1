# Iqaluit-EMP top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                          # ceiling: twice the estimate of 15,000 for the top's own logic

[limits]
ir_drop_pct = 2.5                      # top grid's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each slice instance counts with its own run's power, its SRAMs included
[power]
macro_mw = { fakeregfile_32x46 = 0.5 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets by interface
[[timing.port]]
name = "stage*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput and latency from the workload run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.96

[[goal]]
figure = "bench_latency_cycles"
max = 13

# Outline at RTL freeze: four slices, three channels, 3.5:1
[[goal]]
figure = "die_area_um2"
max = 196000
