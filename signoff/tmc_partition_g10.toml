include = ["signoff/tmc_partition.limits.toml", "signoff/tmc_partition.common.toml"]

# the 1.0 GHz grade, with records of its own
name = "tmc_partition-g10"
design = "build/g10/tmc_partition.json"

[files]
synth = "build/g10/tmc_partition/1_synth.v"
def = "build/g10/tmc_partition/6_final.def"
gds = "build/g10/tmc_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmc_partition/func.sdc"]
vars = { CORE_PERIOD_PS = "1000", PORT_BUDGET_PS = "500" }

[[mode]]
name = "shift"
sdc = ["constraints/tmc_partition/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000", PORT_BUDGET_PS = "500" }

[[mode]]
name = "capture"
sdc = ["constraints/tmc_partition/capture.sdc"]
vars = { CORE_PERIOD_PS = "1000", PORT_BUDGET_PS = "500" }

[[mode]]
name = "mbist"
sdc = ["constraints/tmc_partition/mbist.sdc"]
vars = { CORE_PERIOD_PS = "1000", PORT_BUDGET_PS = "500" }

# the partition's own port budgets at 1.000 ns, as release 1.4's: the top's
# spine registers launch every input but the test pins 25 ps after the mean
# arrival, and the test pins start at it
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.025, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the grade's period
[[goal]]
figure = "period_ns"
max = 1.0
