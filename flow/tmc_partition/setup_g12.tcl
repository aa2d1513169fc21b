# 1.2 GHz grade: core_clk at 833 ps

# timing as the sign-off's timer reads the layout
set timing_by_tables 1

# repair margins, no smaller than the most optimistic gaps between the
# flow's timing and the sign-off's on release 1.4's partition (9.7 ps of
# setup on an input path, 2.9 ps of hold)
set setup_margin 10
set hold_margin 6
set eco_setup_margin 10
set eco_hold_margin 6

# clock tree limit of the project's check, 5% of the period
set clock_skew_limit_ps {core_clk 41}
