kind = "block"
kit = "asap7"
cells = 36000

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
name = "rx?_*"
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
name = "out?_*"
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
