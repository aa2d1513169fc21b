# generated from constraints/tmc_partition/func.sdc by the handoff-sdc rule of checks/handoff.mk with the defaults of grade g12 (core_period 833, port_budget 450)
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
