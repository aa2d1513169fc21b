set modes {func mbist}

# floorplan
set utilization 0.52
set aspect 0.5
set buffer_margin 1.05
set die_margin {1.08 1.08}
set bank_master fakeram7_256x32
set matte_master fakeregfile_64x64
set bank_index {g_set\[([0-9])\]\.g_bank\[([0-9])\]}
set macro_channel 6.0
set macro_halo {3.0 1.08}
set tap_distance 25
set pin_layers {M4 M6}

# power grid
set strap_pitch 5.4
set strap_offset 1.35

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains 4
set scan_clocks {core_clk}
set scan_exclude {}
set scan_end_lockup 1
set scan_column_width 10.0

# placement
set place_density 0.62
set setup_margin 10
set slvt_limit 35
set scan_first 0
