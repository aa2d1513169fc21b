set top $::env(SYNTH_TOP)
set out_dir [file dirname $::env(SYNTH_NETLIST)]
set report_dir $::env(SYNTH_REPORTS)
file mkdir $out_dir $report_dir

set_thread_count $::env(THREADS)

# standard cells first, since the first library sets the time unit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their source names and polarity, so that equivalence and the
# register checks of sign-off pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells

# the names that constraints rely on, written out even where they are the defaults
set_flatten_separator .
set options [list -top $top -arrays words]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

flow_source $::env(SYNTH_RC)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# kit cells that the RTL instantiates for a reason of their own, and nets
# that must reach their readers without buffers
foreach cell $::env(SYNTH_KEEP_CELLS) {
  set_dont_touch [get_cells $cell]
}
foreach net $::env(SYNTH_KEEP_NETS) {
  set_dont_touch [get_nets $net]
}

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_self_check > $report_dir/synth_self_check.txt
write_register_record -flat $out_dir/1_synth_registers.txt
write_netlist -flat $::env(SYNTH_NETLIST)
