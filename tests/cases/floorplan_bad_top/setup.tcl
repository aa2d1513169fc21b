set partition_master tmc_partition
set partition_index {g_partition\[([0-9]+)\]}
set tap_distance 25
set pin_layers {M4 M6}
set north_pin_layers {M5 M8}
set signal_layers M2-M8
set clock_layers M4-M7
set scan_chains 2
