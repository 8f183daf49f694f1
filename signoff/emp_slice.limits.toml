# Iqaluit-EMP slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                          # ceiling: twice the estimate of 26,000 a slice

[limits]
ir_drop_pct = 0.5                      # slice grid's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 52% utilization
[[goal]]
figure = "die_area_um2"
max = 29450
