# Iqaluit-EMP top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                          # top's own logic, slices excluded

[limits]
ir_drop_pct = 2.5                      # top grid's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_32x46 = 0.5 }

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
