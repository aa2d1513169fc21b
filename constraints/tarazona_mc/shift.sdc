# clocks
# the tester drives core_clk and hclk in phase at 100 MHz, so both come from time 0 and are timed together
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk ports
# test_mode bypasses the reset synchronizer, so the tester drives core_rst_n like a scan input
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {fill_valid fill_data[*] side_valid side_data[*] test_mode scan_en scan_in[*] core_rst_n}]
set core_outputs [get_ports {pix_valid[*] pix_data[*] scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ahb-lite
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus -max 4000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 4000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# tap
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0 [get_ports {tdo tdo_en}]

# asynchronous reset
# a zero input delay names the launching clock for check_setup, and the bound below replaces its check
set_input_delay -clock tck 0 [get_ports trst_n]

# trst_n clears the tap at once, and tdo is clocked on the falling tck edge, so the release must settle within half a tck period
set_max_delay 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# synchronizers between hclk and core_clk
# a synchronizer's first stage captures nothing that a shift observes, so its hold against the other clock is not checked, while setup stays timed
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_cdc.u_request_sync.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_cdc.u_acknowledge_sync.stage1*/D u_cdc.u_resend_sync.stage1*/D u_cdc.u_error_sync.stage1*/D u_cdc.u_block_sync.stage1*/D}]

# tck to core_clk
# the crossings keep the bounds of the functional core_clk period, in ps, 1000 unless CORE_PERIOD_PS sets the grade's
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
# the memory test request from the tap enters its core_clk synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# core_clk to tck
# the memory test done flag enters its tck synchronizer, and the results it qualifies are stable while it is high
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
