name,figure,value
tarazona_mc,bench_cycles,3939
tarazona_mc,bench_gpix_per_s,4
tarazona_mc,bench_latency_cycles,18
tarazona_mc,cell_area_um2,3574.45
tarazona_mc,core_area_um2,155284
tarazona_mc,die_area_um2,157314
tarazona_mc,excepted_endpoints,1605
tarazona_mc,exceptions,60
tarazona_mc,hold_slack_ns,0.008693
tarazona_mc,max_delays_ns,11
tarazona_mc,period_ns,1
tarazona_mc,power_mw,509.632
tarazona_mc,setup_slack_ns,0.140503
tarazona_mc,synth_cells,8589
tarazona_mc,timed_endpoints,52610
tarazona_mc,wire_length_um,828812
tarazona_mc-g10,bench_cycles,3939
tarazona_mc-g10,bench_gpix_per_s,4
tarazona_mc-g10,bench_latency_cycles,18
tarazona_mc-g10,cell_area_um2,3928.9
tarazona_mc-g10,core_area_um2,155206
tarazona_mc-g10,die_area_um2,157235
tarazona_mc-g10,excepted_endpoints,1605
tarazona_mc-g10,exceptions,58
tarazona_mc-g10,hold_slack_ns,0.011223
tarazona_mc-g10,max_delays_ns,11
tarazona_mc-g10,period_ns,1
tarazona_mc-g10,power_mw,506.379
tarazona_mc-g10,setup_slack_ns,0.148149
tarazona_mc-g10,synth_cells,8589
tarazona_mc-g10,timed_endpoints,52634
tarazona_mc-g10,wire_length_um,819225
tarazona_mc-g12,bench_cycles,3986
tarazona_mc-g12,bench_gpix_per_s,4.796
tarazona_mc-g12,bench_latency_cycles,18
tarazona_mc-g12,cell_area_um2,3578.08
tarazona_mc-g12,core_area_um2,156142
tarazona_mc-g12,die_area_um2,158175
tarazona_mc-g12,excepted_endpoints,1605
tarazona_mc-g12,exceptions,58
tarazona_mc-g12,hold_slack_ns,0.010522
tarazona_mc-g12,max_delays_ns,10.833
tarazona_mc-g12,period_ns,0.833
tarazona_mc-g12,power_mw,566.321
tarazona_mc-g12,setup_slack_ns,0.012159
tarazona_mc-g12,synth_cells,8594
tarazona_mc-g12,timed_endpoints,52634
tarazona_mc-g12,wire_length_um,803982
tmc_partition,bench_latency_cycles,13
tmc_partition,cell_area_um2,3051.99
tmc_partition,core_area_um2,11710
tmc_partition,die_area_um2,12210.1
tmc_partition,excepted_endpoints,0
tmc_partition,exceptions,11
tmc_partition,hold_slack_ns,0.011331
tmc_partition,period_ns,1
tmc_partition,power_mw,61.5967
tmc_partition,setup_slack_ns,0.152714
tmc_partition,synth_cells,14212
tmc_partition,timed_endpoints,35689
tmc_partition,wire_length_um,158305
tmc_partition-g10,bench_latency_cycles,13
tmc_partition-g10,cell_area_um2,2801.44
tmc_partition-g10,core_area_um2,11701.7
tmc_partition-g10,die_area_um2,12201.6
tmc_partition-g10,excepted_endpoints,0
tmc_partition-g10,exceptions,9
tmc_partition-g10,hold_slack_ns,0.007202
tmc_partition-g10,period_ns,1
tmc_partition-g10,power_mw,61.063
tmc_partition-g10,setup_slack_ns,0.042829
tmc_partition-g10,synth_cells,14049
tmc_partition-g10,timed_endpoints,35732
tmc_partition-g10,wire_length_um,157034
tmc_partition-g12,bench_latency_cycles,13
tmc_partition-g12,cell_area_um2,2936.21
tmc_partition-g12,core_area_um2,11871.6
tmc_partition-g12,die_area_um2,12375.2
tmc_partition-g12,excepted_endpoints,0
tmc_partition-g12,exceptions,9
tmc_partition-g12,hold_slack_ns,0.010466
tmc_partition-g12,period_ns,0.833
tmc_partition-g12,power_mw,68.3397
tmc_partition-g12,setup_slack_ns,0.03781
tmc_partition-g12,synth_cells,14872
tmc_partition-g12,timed_endpoints,35732
tmc_partition-g12,wire_length_um,159509
