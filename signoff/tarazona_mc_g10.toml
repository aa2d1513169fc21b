include = ["signoff/tarazona_mc.limits.toml", "signoff/tarazona_mc.common.toml"]

# the 1.0 GHz grade, with records of its own: release 1.4's function from
# ECO 1's patched copy, built again at 1.000 ns with the grade's partition
name = "tarazona_mc-g10"
design = "build/g10/tarazona_mc.json"

[files]
synth = "build/g10/tarazona_mc/1_synth.v"
def = "build/g10/tarazona_mc/6_final.def"
gds = "build/g10/tarazona_mc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarazona_mc/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/tarazona_mc/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "capture"
sdc = ["constraints/tarazona_mc/capture.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/tarazona_mc/mbist.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[macro]]
name = "tmc_partition"
lef = "build/g10/tmc_partition/views/tmc_partition.lef"
gds = "build/g10/tmc_partition/6_final.gds"
report = "build/g10/signoff/tmc_partition/report.json"
lib = { slow = "build/g10/tmc_partition/views/tmc_partition_ss.lib", typical = "build/g10/tmc_partition/views/tmc_partition_tt.lib", fast = "build/g10/tmc_partition/views/tmc_partition_ff.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.count_live"]
reason = "block count live mark, a core_clk level that rises 8 cycles after a core reset ends and falls with the next, into u_cdc.u_live_sync"

[power]
workload = "test=workload,period_ns=1"

# the grade's throughput and period
[[goal]]
figure = "bench_gpix_per_s"
min = 3.98

[[goal]]
figure = "period_ns"
max = 1.0
