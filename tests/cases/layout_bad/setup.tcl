source flow/tmc_partition/setup.tcl

set clock_insertion_limit_ps {core_clk 350}
set clock_skew_limit_ps {core_clk 1}
