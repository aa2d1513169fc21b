include = ["signoff/tmc_partition.limits.toml", "signoff/tmc_partition.common.toml"]

# the 1.2 GHz grade, with records of its own
name = "tmc_partition-g12"
design = "build/g12/tmc_partition.json"

[files]
synth = "build/g12/tmc_partition/1_synth.v"
def = "build/g12/tmc_partition/6_final.def"
gds = "build/g12/tmc_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmc_partition/func.sdc"]
vars = { CORE_PERIOD_PS = "833", PORT_BUDGET_PS = "450" }

[[mode]]
name = "shift"
sdc = ["constraints/tmc_partition/shift.sdc"]
vars = { CORE_PERIOD_PS = "833", PORT_BUDGET_PS = "450" }

[[mode]]
name = "capture"
sdc = ["constraints/tmc_partition/capture.sdc"]
vars = { CORE_PERIOD_PS = "833", PORT_BUDGET_PS = "450" }

[[mode]]
name = "mbist"
sdc = ["constraints/tmc_partition/mbist.sdc"]
vars = { CORE_PERIOD_PS = "833", PORT_BUDGET_PS = "450" }

# the port budgets at 833 ps, derived in the specification from flat path
# reports; the minimum input delays are the 1.0 GHz grade's
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.025, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the grade's period
[[goal]]
figure = "period_ns"
max = 0.833
