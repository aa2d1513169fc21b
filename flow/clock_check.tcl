source flow/lib.tcl

set setup flow/$::env(DESIGN)/setup.tcl
if {[info exists ::env(CLOCK_SETUP)]} {
  set setup $::env(CLOCK_SETUP)
}
source $setup
set modes {func shift}
set report $flow::reports/clock_check.txt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report $::env(CLOCK_REPORT)
}
file mkdir [file dirname $report]
file delete $report

# limits and inputs
foreach name {clock_insertion_limit_ps clock_skew_limit_ps} {
  if {![info exists $name]} {
    flow::fail "$setup sets no $name"
  }
}
foreach path [list $flow::build/6_final.odb $flow::build/6_final.spef] {
  if {![file isfile $path] || [file size $path] == 0} {
    flow::fail "$path is missing or empty"
  }
}
flow::finish

flow::read_timing
read_db $flow::build/6_final.odb
set ::clock_tree_built 1
flow::read_constraints $modes
flow::hook after_constraints
source flow/$::env(DESIGN)/clock.tcl

# the clock script reads a grade's settings again, so the setup under check
# is read once more to keep the last word on the limits
source $setup
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $flow::build/6_final.spef

# memories and partitions are clocked apart from the tree's registers, so
# their pins are counted by master
set macros [dict create]
foreach inst [[flow::block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
  }
}

# the mean of the early and the late arrival of the clock's rising edge, so
# that the derates cancel
proc arrival {scene clock pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach edge {r f} {
    if {[regexp -line "\\($clock \\^\\) .*$edge (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set low [lindex $sorted [expr {round(0.1 * ($count - 1))}]]
  set high [lindex $sorted [expr {round(0.9 * ($count - 1))}]]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean [expr {$high - $low}] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set registers_table {}
set macros_table {}
foreach mode $modes {
  set_mode $mode
  set clocks {}
  foreach item [all_clocks] {
    if {![$item is_virtual]} {
      lappend clocks [get_name $item]
    }
  }
  foreach clock [lsort $clocks] {
    foreach name {clock_insertion_limit_ps clock_skew_limit_ps} {
      set limit($name) -
      if {[dict exists [set $name] $clock]} {
        set limit($name) [dict get [set $name] $clock]
      } else {
        flow::fail "$name in $setup has no entry for $clock"
      }
    }
    set registers {}
    set groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set owner [get_full_name [get_property $pin instance]]
      if {[dict exists $macros $owner]} {
        dict lappend groups [dict get $macros $owner] $pin
      } else {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0} {
      flow::fail "$clock reaches no register in mode $mode"
      continue
    }
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set times {}
      set lost 0
      foreach pin $registers {
        set time [arrival $scene $clock $pin]
        if {$time eq ""} {
          incr lost
        } else {
          lappend times $time
        }
      }
      if {$lost > 0} {
        flow::fail "$lost register clock pins of $clock have no arrival in $scene"
      }
      if {[llength $times] == 0} {
        continue
      }
      lassign [spread $times] low high mean middle skew
      set register_mean $mean
      set insertion_limit $limit(clock_insertion_limit_ps)
      set skew_limit $limit(clock_skew_limit_ps)
      lappend registers_table [format "%-6s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8s %8s" \
        $mode $corner $clock [llength $times] $low $high $mean $middle $skew $insertion_limit $skew_limit]
      if {$insertion_limit ne "-" && $high > $insertion_limit} {
        flow::fail [format "%s insertion delay %.1f ps in %s is over %s ps" $clock $high $scene $insertion_limit]
      }
      if {$skew_limit ne "-" && $skew > $skew_limit} {
        flow::fail [format "%s skew %.1f ps in %s is over %s ps" $clock $skew $scene $skew_limit]
      }
      dict for {master pins} $groups {
        set times [lmap pin $pins {arrival $scene $clock $pin}]
        if {"" in $times} {
          flow::fail "a $master clock pin of $clock has no arrival in $scene"
          continue
        }
        lassign [spread $times] low high mean
        lappend macros_table [format "%-6s %-6s %-9s %-18s %6d %8.1f %8.1f %8.1f %8.1f" \
          $mode $corner $clock $master [llength $times] $low $high $mean [expr {$register_mean - $mean}]]
      }
    }
  }
}

set channel [open $report w]
puts $channel "Clock arrival at register clock pins, mean of early and late, ps"
puts $channel ""
puts $channel [format "%-6s %-6s %-9s %6s %8s %8s %8s %8s %8s %8s %8s" \
  mode corner clock pins min max mean p10_p90 skew ins_lim skew_lim]
puts $channel [join $registers_table \n]
puts $channel ""
puts $channel "Macro clock pins, not limited, and how far the registers' mean follows them (lead)"
puts $channel ""
puts $channel [format "%-6s %-6s %-9s %-18s %6s %8s %8s %8s %8s" mode corner clock master pins min max mean lead]
puts $channel [join $macros_table \n]
foreach failure $flow::failures {
  puts $channel "FLOW-FAIL: $failure"
}
close $channel
puts [exec cat $report]
flow::finish
