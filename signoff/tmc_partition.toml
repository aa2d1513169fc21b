include = ["signoff/tmc_partition.limits.toml", "signoff/tmc_partition.common.toml"]
design = "designs/tmc_partition.json"

[files]
synth = "build/tmc_partition/1_synth.v"
def = "build/tmc_partition/6_final.def"
gds = "build/tmc_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmc_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmc_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tmc_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tmc_partition/mbist.sdc"]

# the partition's own port budgets, which the locked limits leave to this
# level. The top's spine registers launch every input but the test pins, so
# those inputs start 25 ps after the mean arrival; the test pins come from the
# top's ports and start at it.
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
