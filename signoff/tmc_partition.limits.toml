kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 3.0, fakeregfile_64x64 = 1.5 }

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# The outline at 52% utilization (cells, taps and macros over the core, 2:1)
# of the partition as routed at RTL freeze: about 6,230 um2 of cells, taps and
# macros give a core of about 11,980 um2 and a die of about 12,490 um2.
[[goal]]
figure = "die_area_um2"
max = 12600
