# 1.2 GHz grade: core_clk at 833 ps

# timing as the sign-off's timer reads the layout
set timing_by_tables 1
