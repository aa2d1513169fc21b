# clock
# core_clk period of the grade in ps, 1000 unless the build or the sign-off sets CORE_PERIOD_PS
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode holds test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mbist_run rises and falls while core_clk runs, and every register behind it
# must take the change in the same cycle, so it is timed in this mode. Release
# 1.4's layouts were built with it held low, and only their rebuild sets
# MBIST_SELECT_HELD.
if {[info exists ::env(MBIST_SELECT_HELD)]} {
  set_case_analysis 0 [get_ports mbist_run]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views exist at the typical corner only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# in ps, 500 unless the build or the sign-off sets PORT_BUDGET_PS for its grade
set port_budget 500
if {[info exists ::env(PORT_BUDGET_PS)]} {
  set port_budget $::env(PORT_BUDGET_PS)
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]

# The top's spine registers launch every input but the test pins, and at FF
# their data leaves no sooner than 25 ps after the mean arrival here. The test
# pins come straight from the top's ports, whose own budget starts at the
# mean arrival.
set launched [get_ports {core_rst_n fill_valid fill_data[*] side_valid side_data[*] cfg_enable cfg_out_mode[*] \
  mbist_run}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]

set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 25 $launched
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
