set utilization 0.60
set signal_layers M2-M7
set clock_layers M4-M6
set pin_layers {M4 M7}
set tap_distance 40
set scan_chains 3
set macro_halo {3.0 1.08}
