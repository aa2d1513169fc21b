# clocks
# core_clk period of the grade in ps, 1000 unless the build or the sign-off sets CORE_PERIOD_PS
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 3000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mbist_run reaches the partitions from the spine's stage 2 flops and changes
# while core_clk runs, so it is timed in this mode. Release 1.4's layouts were
# built with their inverted output held high, and only their rebuild sets
# MBIST_SELECT_HELD.
if {[info exists ::env(MBIST_SELECT_HELD)]} {
  set_case_analysis 1 [get_pins {u_spine.g_copy[*].mbist_run_s2$_DFF_P_/QN}]
}

# each partition gates its scan outputs with scan_en, so they are held low wherever scan_en is
set_case_analysis 0 [get_pins {g_partition[*].u_partition/scan_out[*]}]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk streams and pixels
set core [at_mean_arrival core_clk]
set streams [get_ports {fill_valid fill_data[*] side_valid side_data[*]}]
set pixels [get_ports {pix_valid[*] pix_data[*]}]
set_input_delay {*}$core -max 450 $streams
set_input_delay {*}$core -min 0 $streams
set_output_delay {*}$core -max 400 $pixels
set_output_delay {*}$core -min 0 $pixels

# test ports
# scan inputs of the partitions' chains and of the first top chain
set test_inputs [get_ports {test_mode scan_en}]
for {set chain 0} {$chain < 33} {incr chain} {
  lappend test_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core -max 400 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# scan_in reaches only the scan inputs of flops, which scan_en deselects in this
# mode, so its paths are timed for setup in shift alone. The top testbench drives
# random scan_in values through every functional run, and the partition's
# equivalence proof holds scan_en low. Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]

# ahb-lite
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus -max 1500 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1500 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# the second top chain starts with the hclk registers, so its scan input counts from hclk
set_input_delay {*}$bus -max 1200 [get_ports {scan_in[33]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[33]}]

# tap
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0 [get_ports {tdo tdo_en}]

# asynchronous resets
# a zero input delay names the launching clock for check_setup, and the bound below replaces its check
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# core_rst_n is released through its own synchronizer, and the bound keeps the release within one core_clk period of the pin
set_max_delay $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# trst_n clears the tap at once, and tdo is clocked on the falling tck edge, so the release must settle within half a tck period
set_max_delay 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# hclk to core_clk
# the configuration request enters its core_clk synchronizer, the held word it qualifies is stable while the request is high, and the top scan chain crosses here through its lockup latch
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_clk to hclk
# the acknowledge, resend flag, sticky errors and gray block count enter hclk synchronizers, and one core_clk period keeps the gray bits within one count
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# tck to core_clk
# the memory test request from the tap enters its core_clk synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# core_clk to tck
# the memory test done flag enters its tck synchronizer, and the results it qualifies are stable while it is high
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
