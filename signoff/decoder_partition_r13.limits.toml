kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 7.5
macro_mw.fakeregfile_128x64 = 3.75

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[goal]]
figure = "synth_cells"
max = 34000

[[goal]]
figure = "power_mw"
max = 48.0

[[goal]]
figure = "die_area_um2"
max = 17000

[[goal]]
figure = "bench_decodes_per_block"
min = 384

[[goal]]
figure = "bench_latency_cycles"
min = 2880
max = 2944
