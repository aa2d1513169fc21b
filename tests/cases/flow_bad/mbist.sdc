create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -max 500 -clock core_clk [all_inputs -no_clocks]
set_input_delay -min 0 -clock core_clk [all_inputs -no_clocks]
set_false_path -from [get_ports no_such_port]
