kind = "block"
kit = "asap7"
# The size check allows 1.5 times this figure, which is twice the
# specification's estimate of 24,000 cells per lane.
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.245]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 58 % starting utilization gives 96.39 x 82.89 um.
[[goal]]
figure = "die_area_um2"
max = 8000
