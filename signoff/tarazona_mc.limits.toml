kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture", "mbist"]
period_ns = 3.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["fill_*", "side_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pix_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["h*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_gpix_per_s"
min = 3.98

# The outline of eight partitions at their 52% outline in one column, with
# channels of 10 um at most, the spine and merge columns and the north strip.
[[goal]]
figure = "die_area_um2"
max = 163000
