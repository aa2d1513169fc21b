# the 1.0 GHz grade's modes and partition views

[[mode]]
name = "func"
sdc = ["constraints/tarazona_mc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarazona_mc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tarazona_mc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tarazona_mc/mbist.sdc"]

[[macro]]
name = "tmc_partition"
lef = "build/tmc_partition/views/tmc_partition.lef"
gds = "build/tmc_partition/6_final.gds"
lib = { slow = "build/tmc_partition/views/tmc_partition_ss.lib", typical = "build/tmc_partition/views/tmc_partition_tt.lib", fast = "build/tmc_partition/views/tmc_partition_ff.lib" }

[power]
workload = "test=workload"
