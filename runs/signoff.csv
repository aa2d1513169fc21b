name,figure,value
tmc_partition,bench_latency_cycles,13
tmc_partition,cell_area_um2,3165.35
tmc_partition,core_area_um2,11062.2
tmc_partition,die_area_um2,11548.5
tmc_partition,excepted_endpoints,0
tmc_partition,exceptions,11
tmc_partition,hold_slack_ns,0.009877
tmc_partition,period_ns,1
tmc_partition,power_mw,62.0553
tmc_partition,setup_slack_ns,0.140338
tmc_partition,synth_cells,14212
tmc_partition,timed_endpoints,35689
tmc_partition,wire_length_um,156560
