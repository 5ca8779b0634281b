kind = "block"
kit = "asap7"
# The size check allows 1.5 times this figure, which is twice the
# specification's estimate of 18,000 top cells.
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.245]

[[timing.clock]]
name = "ref_clk"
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

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx0_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rx1_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rx2_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rx3_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rx4_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rx5_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rx6_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rx7_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "txref_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "out0_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "out1_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "out2_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "out3_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "out4_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "out5_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "out6_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "out7_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_max_sample_cycles"
max = 18

[[goal]]
figure = "bench_max_restore_cycles"
max = 72

[[goal]]
figure = "bench_max_reconverge_samples"
max = 1024

# Outline at RTL freeze: 58 % starting utilization in the lanes gives a lane
# of 96.39 x 82.89 um and a 2:1 die of 463.64 x 231.82 um.
[[goal]]
figure = "die_area_um2"
max = 107500
