# 1.0 GHz grade: core_clk at 1.000 ns, laid out with the 1.2 GHz grade's
# settings and the clock limits of its own period
source [file join [file dirname [info script]] setup_g12.tcl]

set clock_skew_limit_ps {core_clk 50}
