source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl

flow::read_timing
read_db $::env(BUILD_DIR)/5_route.odb
set ::clock_tree_built 1
flow::read_constraints $tree_modes
flow::hook after_constraints
source flow/$::env(DESIGN)/clock.tcl
foreach mode $tree_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $tree_modes 0]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$::env(DESIGN)/eco.tcl

# cells by name, with master and place, to list what the round changes
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[flow::block] getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $cells
}

# Nets held by case analysis (scan_en, test_mode, MBIST select) switch between
# the modes, but the timer gives them no slew while they are held. Limits are
# therefore checked and repaired with that case analysis lifted, and it is
# set again from each mode's constraints afterwards. The constraints are run
# in a scratch interpreter that records only the case analysis, so that a
# setting under a condition counts only where the condition holds.
proc eco_case_values {} {
  set values {}
  foreach mode $::tree_modes {
    set channel [open [file join $::env(SDC_DIR) $mode.sdc]]
    set text [read $channel]
    close $channel
    set reader [interp create]
    $reader eval {
      rename source {}
      proc unknown {args} {
        return ""
      }
      proc get_ports {args} {
        return [list get_ports [lindex $args end]]
      }
      proc get_pins {args} {
        return [list get_pins [lindex $args end]]
      }
      proc set_case_analysis {value objects} {
        lappend ::case_values $value $objects
      }
      set ::case_values {}
    }
    if {[catch {$reader eval $text} message]} {
      interp delete $reader
      flow::fail "the case analysis of $mode.sdc can't be read: $message"
      continue
    }
    foreach {value objects} [$reader eval {set ::case_values}] {
      lappend values $mode $value $objects
    }
    interp delete $reader
  }
  return $values
}

proc eco_lift_case {values} {
  foreach {mode value objects} $values {
    set_mode $mode
    unset_case_analysis [{*}$objects]
  }
  set_mode [lindex $::tree_modes 0]
}

proc eco_set_case {values} {
  foreach {mode value objects} $values {
    set_mode $mode
    set_case_analysis $value [{*}$objects]
  }
  set_mode [lindex $::tree_modes 0]
}

# Setup paths from input ports held to their own floor, and every other path
# to the level's. The worst of each kind is read from the paths of the scene
# in order of slack.
proc eco_input_setup_misses {scene floor input_floor} {
  set misses {}
  set input_worst ""
  set other_worst ""
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
      -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    if {[get_ports -quiet $start] ne ""} {
      if {$input_worst eq ""} {
        set input_worst $slack
      }
    } elseif {$other_worst eq ""} {
      set other_worst $slack
    }
    if {$input_worst ne "" && $other_worst ne ""} {
      break
    }
  }
  if {$input_worst ne "" && $input_worst < $input_floor} {
    lappend misses [format "%s setup %.1f ps from an input port, below the margin of %.1f ps" \
      $scene $input_worst $input_floor]
  }
  if {$other_worst eq ""} {
    lappend misses "$scene setup: no path but from input ports among the 1000 worst endpoints"
  } elseif {$other_worst < $floor} {
    lappend misses [format "%s setup %.1f ps, below the margin of %.1f ps" $scene $other_worst $floor]
  }
  return $misses
}

# what is left to repair: setup and hold below the level's ECO margins in any
# scene, and every slew, capacitance or fanout violation. The last reading
# may instead take floors below the margins, where a level sets them.
proc eco_misses {stage {setup_margin ""} {hold_margin ""} {input_setup_floor ""}} {
  global eco_setup_margin eco_hold_margin
  if {$setup_margin eq ""} {
    set setup_margin $eco_setup_margin
  }
  if {$hold_margin eq ""} {
    set hold_margin $eco_hold_margin
  }
  set misses {}
  foreach scene $flow::scenes {
    set checks [expr {[string match *_slow $scene] ? {setup hold} : {hold}}]
    foreach check $checks {
      set worst [lindex [flow::scene_slacks $scene [dict get {setup max hold min} $check]] 0]
      set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
      if {$worst ne "" && $worst < $margin && $check eq "setup" && $input_setup_floor ne ""} {
        set misses [concat $misses [eco_input_setup_misses $scene $margin $input_setup_floor]]
      } elseif {$worst ne "" && $worst < $margin} {
        lappend misses [format "%s %s %.1f ps, below the margin of %.1f ps" $scene $check $worst $margin]
      }
    }
  }
  eco_lift_case $::case_values
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow::reports/${stage}_limits.txt
  eco_set_case $::case_values
  set channel [open $flow::reports/${stage}_limits.txt]
  set limits [regexp -all -line {\(VIOLATED\)} [read $channel]]
  close $channel
  if {$limits > 0} {
    lappend misses "$limits slew, capacitance or fanout violations, see $flow::reports/${stage}_limits.txt"
  }
  return $misses
}

# The RTL ties its scan outputs low, and synthesis buffers the tie cells.
# Once a port joins a chain, those buffers and their tie cell drive nothing,
# so every buffer, inverter or tie cell without a load is removed with its
# wires, and its driver with it when that is left without a load too.
proc eco_remove_dead {inst} {
  if {[flow::cell_class [$inst getMaster]] ni {tie buffer inverter}} {
    return 0
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {![$iterm isOutputSignal]} {
      lappend inputs $net
    } elseif {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  set removed 1
  foreach net $outputs {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        incr removed [eco_remove_dead $driver]
      }
    }
  }
  return $removed
}

# Hold buffers placed on the tree and route stages' estimated wires can
# outlast the miss they answered, and then cost setup. On the extracted
# layout each chain of them (buffers named by the hold repair, one load each)
# gives up buffers from its head while the hold slack at its load, timed
# again after each removal, stays above a margin by the buffer's own delay at
# the slow corner, which is the larger. A load that has lost its buffer has
# no wire until it is routed again, which only makes its hold look worse.
proc eco_hold_chains {} {
  set chains {}
  foreach inst [[flow::block] getInsts] {
    if {![eco_is_hold $inst]} {
      continue
    }
    set driver [flow::driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "" && [eco_is_hold [$driver getInst]] && [eco_only_load [$driver getInst]] eq $inst} {
      continue
    }
    set chain [list $inst]
    while {[set next [eco_only_load [lindex $chain end]]] ne "" && [eco_is_hold $next]} {
      lappend chain $next
    }
    lappend chains $chain
  }
  return $chains
}

proc eco_is_hold {inst} {
  return [expr {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]
    && [flow::cell_class [$inst getMaster]] eq "buffer"}]
}

# the one cell that a buffer drives, or empty where it drives a port or more
proc eco_only_load {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : [$iterm getInst]}}]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc eco_stage_delay {inst {side max}} {
  set name [$inst getName]
  set delay 0.0
  foreach edge {rise fall} {
    set out [get_property [get_pins $name/Y] arrival_${side}_$edge]
    set in [get_property [get_pins $name/A] arrival_${side}_$edge]
    if {$out ne "" && $in ne ""} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  return $delay
}

# the buffer's loads move to its input net, whose wires are laid again
proc eco_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

proc eco_trim_hold {margin report} {
  set channel [open $report w]
  set removed 0
  set chains 0
  foreach chain [eco_hold_chains] {
    set last [lindex $chain end]
    set load [lindex [lmap iterm [[[$last findITerm Y] getNet] getITerms] {
      expr {[$iterm getInst] eq $last ? [continue] : $iterm}}] 0]
    if {$load eq ""} {
      continue
    }
    set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {$pin eq ""} {
      flow::fail "no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
      continue
    }
    set start [get_property $pin slack_min]

    # A chain fed from an input port that the level lists in
    # eco_trim_early_ports is priced by each buffer's early delay, the hold
    # slack that its removal costs, rather than by its late one.
    set side max
    if {[info exists ::eco_trim_early_ports]} {
      set port [flow::source_port [[[lindex $chain 0] findITerm A] getNet]]
      foreach pattern $::eco_trim_early_ports {
        if {$port ne "" && [string match $pattern $port]} {
          set side min
        }
      }
    }
    set taken 0
    foreach inst $chain {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack > 1e6 || $slack - [eco_stage_delay $inst $side] < $margin} {
        break
      }
      eco_bypass $inst
      incr taken
    }
    if {$taken > 0} {
      puts $channel [format "%-48s hold %7.1f ps, then %7.1f  chain %2d  removed %2d" \
        [get_full_name $pin] $start [get_property $pin slack_min] [llength $chain] $taken]
      incr removed $taken
      incr chains
    }
  }
  puts $channel "$chains chains, $removed hold buffers removed, margin $margin ps"
  close $channel
  return $removed
}

# the routed database on its extracted wires
set case_values [eco_case_values]
flow::extract 5_eco_before
flow::report_timing 5_eco_before
set misses [eco_misses 5_eco_before]
set before [eco_cells]
set dead 0
foreach name [lmap inst [[flow::block] getInsts] {
    expr {[flow::cell_class [$inst getMaster]] in {tie buffer inverter} ? [$inst getName] : [continue]}}] {
  set inst [[flow::block] findInst $name]
  if {$inst ne "NULL"} {
    incr dead [eco_remove_dead $inst]
  }
}
puts "eco: removed $dead cells without a load"
set changes [open $flow::reports/5_eco_changes.txt w]
foreach miss $misses {
  puts $changes "before: $miss"
}

# Registers on port paths must lie within a share of the period of their
# mean clock arrival, which the port budgets count from. A level that sets
# port_skew_aim_ps gives each such register of the clock that the extracted
# layout shows earlier than the mean by more than the aim one delay buffer
# on its clock pin. Before the wires are laid the tree's estimate puts them
# all within 15 ps, so this is done here.
proc eco_port_registers {clock} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set inst [[flow::block] findInst $cell]
    if {$inst ne "NULL" && ![$inst isBlock]} {
      dict set clock_pins $cell [get_full_name $pin]
    }
  }
  set ends [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
  set starts [get_fanin -to [all_outputs] -startpoints_only -flat]
  set registers {}
  foreach pin [concat $ends $starts] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $clock_pins [get_full_name $cell]]} {
      lappend registers [dict get $clock_pins [get_full_name $cell]]
    }
  }
  return [lsort -unique $registers]
}

proc eco_delay_port_clocks {clock aim cell report} {
  set pins [eco_port_registers $clock]
  set arrivals [lmap name $pins {get_property [get_pins $name] arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
  set channel [open $report w]
  set delayed 0
  foreach name $pins arrival $arrivals {
    if {$arrival < $mean - $aim} {
      puts $channel [format "%-48s %8.1f ps, %6.1f ps ahead of the mean" $name $arrival [expr {$mean - $arrival}]]
      insert_buffer -buffer_cell $cell -load_pins [list $name] \
        -buffer_name port_clock_delay -net_name port_clock_delay
      incr delayed
    }
  }
  puts $channel [format "%s: %d port registers, mean arrival %.1f ps, %d delayed" $clock [llength $pins] $mean $delayed]
  close $channel
  return $delayed
}

# only the nets whose cells were added, removed, resized or moved lack wires
# after an edit
proc eco_route {} {
  global signal_layers
  global_route -end_incremental -allow_congestion -congestion_report_file $flow::reports/5_eco_overflow.rpt
  flow::hook before_route
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow::reports/5_eco_drc.rpt -verbose 1 {*}$flow::route_options
  set violations [flow::drc_count $flow::reports/5_eco_drc.rpt]
  dict set flow::figures drc $violations
  if {$violations > 0} {
    flow::fail "routing after the ECO leaves $violations violations, see $flow::reports/5_eco_drc.rpt"
  }
}

if {[info exists eco_trim_margin]} {
  global_route -start_incremental
  set trimmed [eco_trim_hold $eco_trim_margin $flow::reports/5_eco_trim.txt]
  puts "eco: removed $trimmed surplus hold buffers"
  dict set flow::figures eco_trimmed $trimmed
  if {[info exists port_skew_aim_ps]} {
    dict for {clock aim} $port_skew_aim_ps {
      set delayed [eco_delay_port_clocks $clock $aim $clock_delay_buffer $flow::reports/5_eco_port_clocks.txt]
      puts "eco: $delayed port registers of $clock delayed"
      dict set flow::figures port_clock_delays.$clock $delayed
    }
    detailed_placement
  }
  eco_route
  flow::extract 5_eco_trim
  flow::report_timing 5_eco_trim
  set misses [eco_misses 5_eco_trim]
  foreach miss $misses {
    puts $changes "after trim: $miss"
  }
}

# A level that sets eco_slew_margin repairs slew and capacitance to that
# margin, in percent, in every round. The sign-off reads slews up to 3% above
# the router's extraction, and a trimmed hold chain leaves its load at the end
# of a longer wire.
set limit_margins {}
if {[info exists eco_slew_margin]} {
  set limit_margins [list -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin]
}

if {[llength $misses] > 0 || [llength $limit_margins] > 0} {
  # each repair runs only for its own kind of miss, because a hold repair
  # with a margin also pads every endpoint that meets hold narrowly
  global_route -start_incremental
  if {[lsearch -glob $misses "* setup *"] >= 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[lsearch -glob $misses "* hold *"] >= 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
  }
  if {[lsearch -glob $misses "* violations, see *"] >= 0 || [llength $limit_margins] > 0} {
    eco_lift_case $case_values
    repair_design {*}$flow::repair_options {*}$limit_margins
    eco_set_case $case_values
  }
  detailed_placement
  if {[catch {check_placement -verbose -report_file_name $flow::reports/5_eco_legality.txt} message]} {
    flow::fail "placement after the ECO is not legal: $message"
    flow::finish
  }
  eco_route
  flow::extract 5_eco
}
flow::report_timing 5_eco
# A level that sets eco_setup_floor and eco_hold_floor, the most optimistic
# gaps measured between the flow's timing and the sign-off's, fails the round
# only below them, and setup paths from input ports below
# eco_input_setup_floor where it sets that too. Its repair aims at the margins and lands up to 1 ps short
# once the repaired nets are routed again.
set floors {}
if {[info exists eco_setup_floor]} {
  set floors [list $eco_setup_floor $eco_hold_floor]
  if {[info exists eco_input_setup_floor]} {
    lappend floors $eco_input_setup_floor
  }
}
foreach miss [eco_misses 5_eco {*}$floors] {
  puts $changes "after: $miss"
  flow::fail "the ECO leaves $miss"
}

# every change, one line each
set after [eco_cells]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name cell} $after {
  lassign $cell master x y
  if {![dict exists $before $name]} {
    puts $changes [format "added   %-48s %-24s %.3f %.3f" $name $master [flow::microns $x] [flow::microns $y]]
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y
  if {$master ne $old_master} {
    puts $changes [format "resized %-48s %-24s from %s" $name $master $old_master]
    dict incr counts resized
  }
  if {$x != $old_x || $y != $old_y} {
    puts $changes [format "moved   %-48s %-24s %.3f %.3f from %.3f %.3f" $name $master \
      [flow::microns $x] [flow::microns $y] [flow::microns $old_x] [flow::microns $old_y]]
    dict incr counts moved
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    puts $changes [format "removed %-48s %-24s" $name [lindex $cell 0]]
    dict incr counts removed
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts $changes [expr {$total == 0 ? "no change" : "changes: $counts"}]
close $changes
dict for {kind count} $counts {
  dict set flow::figures eco_$kind $count
}
puts [exec cat $flow::reports/5_eco_changes.txt]

flow::report_area 5_eco
flow::save 5_eco
flow::write_summary 5_eco
flow::finish
