source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl

# the flow's timing of a final database, as its last stage reads it
flow::read_timing
read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
flow::read_constraints $tree_modes
flow::hook after_constraints
source flow/$::env(DESIGN)/clock.tcl
foreach mode $tree_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $tree_modes 0]
read_spef $::env(BUILD_DIR)/6_final.spef
flow::read_port_budgets

# MBIST select, a port of the partition or the spine's register outputs at
# the top
set pins [get_ports -quiet $::env(SELECT_PINS)]
if {[llength $pins] == 0} {
  set pins [get_pins -quiet $::env(SELECT_PINS)]
}
if {[llength $pins] == 0} {
  flow::fail "no pin or port matches $::env(SELECT_PINS)"
  flow::finish
}

# the worst path through the pins in each mode and corner, and the number of
# endpoints that they reach. A mode that names the pins in SELECT_TIMED_MODES
# fails if no path is timed through them.
set report $::env(SELECT_REPORT)
file delete [file rootname $report]_paths.txt
set channel [open $report w]
puts $channel "paths through $::env(SELECT_PINS) ([llength $pins] pins), $::env(BUILD_DIR)/6_final.odb"
puts $channel [format "%-8s %-6s %-6s %9s %10s  %-40s %s" mode corner check endpoints slack_ps start end]
foreach mode $tree_modes {
  set_mode $mode
  foreach corner {SS FF} scene_corner {slow fast} {
    foreach check {setup hold} delay {max min} {
      if {$check eq "setup" && $corner eq "FF"} {
        continue
      }
      set ends [find_timing_paths -through $pins -path_delay $delay -scenes ${mode}_$scene_corner \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $ends] == 0} {
        puts $channel [format "%-8s %-6s %-6s %9d %10s" $mode $corner $check 0 untimed]
        if {[lsearch -exact $::env(SELECT_TIMED_MODES) $mode] >= 0} {
          flow::fail "no $check path through $::env(SELECT_PINS) in $mode at $corner"
        }
        continue
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      puts $channel [format "%-8s %-6s %-6s %9d %10.1f  %-40s %s" $mode $corner $check [llength $ends] \
        [expr {[get_property $worst slack]}] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
      if {$delay eq "max" || $corner eq "FF"} {
        report_checks -through $pins -path_delay $delay -scenes ${mode}_$scene_corner -digits 1 \
          >> [file rootname $report]_paths.txt
      }
    }
  }
}
close $channel
puts [exec cat $report]
flow::finish
