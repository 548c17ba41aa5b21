kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_decodes_per_block"
min = 384

[[goal]]
figure = "bench_latency_cycles"
min = 2880
max = 2944

[[goal]]
figure = "power_mw"
max = 300.0

[[goal]]
figure = "die_area_um2"
max = 138000
