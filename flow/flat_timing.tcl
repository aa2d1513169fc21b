source flow/lib.tcl
source flow/$::env(FLAT_PARTITION)/setup.tcl

set start [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set result $::env(FLAT_RESULT)
set rows [file rootname $result].rows
set paths [file rootname $result]_paths.txt
set notes {}
file delete $result $rows $paths [file rootname $result]_select.txt
file mkdir $flow::reports

proc flat_finish {} {
  global result rows mode corner notes start
  set channel [open $result w]
  puts $channel "flat timing, mode $mode, corner $corner"
  puts $channel ""
  if {[file exists $rows]} {
    puts $channel [format "%-8s %-6s %-6s %10s %12s %8s" mode corner check wns_ps tns_ps failing]
    puts $channel [exec cat $rows]
    puts $channel ""
  }
  foreach note $notes {
    puts $channel $note
  }
  foreach failure $flow::failures {
    puts $channel "FLOW-FAIL: $failure"
  }
  puts $channel [format "session %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  close $channel
  puts [exec cat $result]
  flow::finish
}

# inputs
set inputs {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC}
foreach name $inputs {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    flow::fail "input $name '$path' is missing or empty"
  }
}
if {[llength $flow::failures] > 0} {
  flat_finish
}
lappend notes "top $::env(FLAT_TOP): $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
lappend notes "partition $::env(FLAT_PARTITION): $::env(FLAT_PARTITION_NETLIST), $::env(FLAT_PARTITION_SPEF)"

# this corner's kit libraries alone, with the partition linked from its
# netlist rather than its timing views
set_thread_count $::env(THREADS)
set libraries [expr {$corner eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set copies [get_cells -quiet -filter "ref_name == $::env(FLAT_PARTITION)" *]
if {[llength $copies] == 0} {
  flow::fail "$::env(FLAT_TOP) holds no $::env(FLAT_PARTITION)"
  flat_finish
}
foreach copy $copies {
  if {![get_property $copy is_hierarchical]} {
    flow::fail "[get_full_name $copy] is linked as a leaf cell, not from the partition netlist"
  }
}
if {[llength $flow::failures] > 0} {
  flat_finish
}
lappend notes "copies of $::env(FLAT_PARTITION): [llength $copies]"

# parasitics ahead of the constraints, so that the port budgets pick their
# reference registers on extracted clock arrivals
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  flow::fail "the top SPEF can't be read: $message"
}
foreach copy $copies {
  set instance [get_full_name $copy]
  if {[catch {read_spef -path $instance $::env(FLAT_PARTITION_SPEF)} message]} {
    flow::fail "the partition SPEF can't be read for $instance: $message"
  }
}
if {[llength $flow::failures] > 0} {
  flat_finish
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
flow::hook plain_timing

# The top's constraints have no memory derate because the top holds no
# memories itself. The partition's doubled derate for the memories'
# typical-only views is added, so that flat timing is no kinder than the
# partition's own.
set memories [lmap name $::env(MACRO_LIBRARIES) {string cat */ $name}]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells $memories]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells $memories]

# The timer drops case analysis on a hierarchical pin of a flat design
# without a message. Each such line is applied again to the leaf pins behind
# the pin, which are the driver inside the partition for an output and the
# loads inside for an input.
set channel [open $::env(FLAT_SDC)]
set sdc_text [read $channel]
close $channel
set pattern {^\s*set_case_analysis\s+(\S+)\s+\[get_pins\s+(\{[^\}]*\}|\S+)\]}
foreach {line value pin_pattern} [regexp -all -inline -line $pattern $sdc_text] {
  set moved 0
  foreach pin [get_pins -quiet [string trim $pin_pattern "{}"]] {
    if {![get_property $pin is_hierarchical]} {
      continue
    }
    set inner [get_nets -quiet [get_full_name [get_property $pin instance]]/[get_property $pin name]]
    set wanted [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $inner] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $wanted} {
        lappend leaves $leaf
      }
    }
    if {[llength $leaves] == 0} {
      flow::fail "no leaf pin behind [get_full_name $pin] for its case analysis"
      continue
    }
    set_case_analysis $value $leaves
    incr moved
  }
  if {$moved > 0} {
    lappend notes "case $value on $moved hierarchical pins of $pin_pattern applied to the leaf pins behind them"
  }
}

# annotation, where a driver whose net has no load has nothing to extract
# and is only counted
report_parasitic_annotation -report_unannotated > $flow::reports/annotation.txt
set channel [open $flow::reports/annotation.txt]
set section ""
set missing {}
set partial {}
set unloaded 0
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
    set section [expr {$part eq "" ? "missing" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    flow::fail "annotation report names $name, which the design lacks"
    continue
  }
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
close $channel
if {$section eq ""} {
  flow::fail "the annotation report has no counts, see $flow::reports/annotation.txt"
}
lappend notes [format "drivers without parasitics %d, partly annotated %d, without load %d" \
  [llength $missing] [llength $partial] $unloaded]
foreach {kind list} [list "no parasitics" $missing "parasitics in part only" $partial] {
  if {[llength $list] > 0} {
    flow::fail "[llength $list] loaded nets have $kind, such as [lindex $list 0]"
  }
}

# slack
proc flat_slacks {delay} {
  set scratch $flow::reports/.slacks.txt
  report_checks -path_delay $delay -format end -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1 > $scratch
  set violated [flow::read_slacks $scratch]
  set total 0.0
  foreach slack $violated {
    set total [expr {$total + $slack}]
  }
  report_checks -path_delay $delay -format end -group_path_count 1 > $scratch
  set worst ""
  foreach slack [concat $violated [flow::read_slacks $scratch]] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total [llength $violated]]
}

set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set channel [open $rows w]
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  lassign [flat_slacks $delay] worst total count
  if {$worst eq ""} {
    flow::fail "no $check path is timed"
    set worst -
  } elseif {$worst < 0} {
    flow::fail [format "%s misses by %.1f ps at %d endpoints" $check $worst $count]
  }
  if {$worst ne "-"} {
    set worst [format %.1f $worst]
  }
  puts $channel [format "%-8s %-6s %-6s %10s %12.1f %8d" $mode $corner $check $worst $total $count]
  report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 1 >> $paths
}
close $channel

# worst path across each partition copy's boundary, into its input pins and
# out of its output pins, for the port budgets of the specification
set boundary [file rootname $result]_boundary.txt
set channel [open $boundary w]
puts $channel [format "%-8s %-6s %-6s %-32s %-4s %10s %s" mode corner check copy side slack_ps endpoint]
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  foreach copy $copies {
    set name [get_full_name $copy]
    set inputs [get_pins -filter "direction == input" $name/*]
    set outputs [get_pins -filter "direction == output" $name/*]
    foreach {side pins} [list in $inputs out $outputs] {
      set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
      if {[llength $ends] == 0} {
        flow::fail "no $check path crosses the $side pins of $name"
        continue
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      puts $channel [format "%-8s %-6s %-6s %-32s %-4s %10.1f %s" $mode $corner $check $name $side \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
      report_checks -path_delay $delay -through $pins -group_path_count 1 -digits 1 >> $paths
    }
  }
}
close $channel
lappend notes "boundary paths: $boundary"

# the worst path through one input pin of every copy, MBIST select, which a
# mode named in FLAT_SELECT_MODES must time
if {[info exists ::env(FLAT_SELECT_PIN)] && $::env(FLAT_SELECT_PIN) ne ""} {
  set select_pins {}
  foreach copy $copies {
    lappend select_pins {*}[get_pins -quiet [get_full_name $copy]/$::env(FLAT_SELECT_PIN)]
  }
  if {[llength $select_pins] != [llength $copies]} {
    flow::fail "[llength $select_pins] of [llength $copies] copies have a pin $::env(FLAT_SELECT_PIN)"
  }
  set timed [expr {[lsearch -exact $::env(FLAT_SELECT_MODES) $mode] >= 0}]
  set select [file rootname $result]_select.txt
  set channel [open $select w]
  puts $channel [format "%-8s %-6s %-6s %9s %10s  %s" mode corner check endpoints slack_ps endpoint]
  foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $delay -through $select_pins -group_path_count 1000000 \
      -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $channel [format "%-8s %-6s %-6s %9d %10s" $mode $corner $check 0 untimed]
      if {$timed} {
        flow::fail "no $check path through $::env(FLAT_SELECT_PIN) of the copies"
      }
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    puts $channel [format "%-8s %-6s %-6s %9d %10.1f  %s" $mode $corner $check [llength $ends] \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    report_checks -path_delay $delay -through $select_pins -group_path_count 1 -digits 1 >> $paths
  }
  close $channel
  lappend notes "paths through $::env(FLAT_SELECT_PIN): $select"
}

flat_finish
