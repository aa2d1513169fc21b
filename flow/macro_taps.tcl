# clock pins of the registers that drive a macro's inputs or take its outputs

proc flow::interface_clock_pins {inst} {
  set name [sta_name [$inst getName]]
  set cell [get_cells $name]
  set pins [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only]
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
  set registers {}
  foreach pin $pins {
    if {[get_full_name [get_cells -of_objects $pin]] ne $name && [get_property $pin is_clock]} {
      lappend registers $pin
    }
  }
  return [lsort -unique $registers]
}

proc flow::pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the inputs of the tree's buffers below a root net, each with its net, its
# arrival and its place, leaving out the macro taps

proc flow::tree_inputs {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [cell_class [$inst getMaster]] ne "buffer" ||
          [string match clock_tap_* [$inst getName]]} {
        continue
      }
      lappend found [list $net [clock_arrival [sta_pin $iterm]] {*}[pin_location $iterm]]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# a tap's delay is its own and that of the wire to its macro, which grows
# with the distance. A near point wins over a far one of about the same
# arrival, as a long wire also spreads with the corners.

proc flow::pick_tap {candidates target delay slope location} {
  lassign $location x y
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set cost [expr {abs($arrival + $delay + $slope * $distance - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

proc flow::tap_distance {chosen iterm} {
  lassign [pin_location $iterm] x y
  return [expr {abs([lindex $chosen 2] - $x) + abs([lindex $chosen 3] - $y)}]
}

proc flow::move_tap {buffer chosen} {
  lassign $chosen net arrival x y
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
}

proc flow::measure_taps {taps slope} {
  estimate_parasitics -placement
  dict for {name tap} $taps {
    dict with tap {
      set arrival [clock_arrival [sta_pin [lindex $iterms 0]]]
      set delay [expr {$arrival - [lindex $chosen 1] - $slope * [tap_distance $chosen [lindex $iterms 0]]}]
      set lead [expr {$mean - $arrival}]
    }
    dict set taps $name $tap
  }
  return $taps
}

# each macro gets a tap buffer beside a buffer of the tree, on that buffer's
# input net, where the arrival with the tap's own delay comes nearest the
# mean of its interface registers less the lead. Each tap then takes the
# size that brings it nearest.
set taps {}
foreach entry $macro_pins {
  lassign $entry inst iterm root
  set name [flow::sta_name [$inst getName]]
  if {![dict exists $taps $name]} {
    set arrivals [lmap pin [flow::interface_clock_pins $inst] {flow::clock_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_tap_buffers 0]] \
      clock_tap_[$inst getId]]
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set taps $name [dict create inst $inst root $root buffer $buffer iterms {} \
      registers [llength $arrivals] mean $mean delay $macro_tap_delay chosen {} arrival 0.0 lead 0.0]
  }
  $iterm connect [[[dict get $taps $name buffer] findITerm Y] getNet]
  dict with taps $name {
    lappend iterms $iterm
  }
}

# each round picks with the delay that the last one measured; the best pick
# of all rounds is kept, as a far pick can mislead the next
set best {}
foreach round {1 2 3} {
  dict for {name tap} $taps {
    dict with tap {
      set chosen [flow::pick_tap [flow::tree_inputs $root] [expr {$mean - $macro_clock_lead}] $delay \
        $macro_tap_slope [flow::pin_location [lindex $iterms 0]]]
      flow::move_tap $buffer $chosen
    }
    dict set taps $name $tap
  }
  global_connect
  detailed_placement
  set taps [flow::measure_taps $taps $macro_tap_slope]
  dict for {name tap} $taps {
    set miss [expr {abs([dict get $tap lead] - $macro_clock_lead)}]
    if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 0]} {
      dict set best $name [list $miss [dict get $tap chosen]]
    }
  }
}
dict for {name tap} $taps {
  dict set taps $name chosen [lindex [dict get $best $name] 1]
  flow::move_tap [dict get $tap buffer] [dict get $taps $name chosen]
}
detailed_placement

set sizes {}
foreach size $macro_tap_buffers {
  set master [[ord::get_db] findMaster $size]
  dict for {name tap} $taps {
    [dict get $tap buffer] swapMaster $master
  }
  set taps [flow::measure_taps $taps $macro_tap_slope]
  dict for {name tap} $taps {
    set miss [expr {abs([dict get $tap lead] - $macro_clock_lead)}]
    if {![dict exists $sizes $name] || $miss < [lindex [dict get $sizes $name] 1]} {
      dict set sizes $name [list $master $miss]
    }
  }
}
dict for {name tap} $taps {
  [dict get $tap buffer] swapMaster [lindex [dict get $sizes $name] 0]
}
detailed_placement
set taps [flow::measure_taps $taps $macro_tap_slope]

set channel [open $flow::reports/4_cts_macro_taps.txt w]
puts $channel [format "%-42s %9s %8s %8s %8s  %-20s %s" macro registers mean_ps pin_ps lead_ps tap tree_net]
dict for {name tap} $taps {
  dict with tap {
    puts $channel [format "%-42s %9d %8.1f %8.1f %8.1f  %-20s %s" $name $registers $mean $arrival $lead \
      [[$buffer getMaster] getName] [[lindex $chosen 0] getName]]
    if {abs($lead - $macro_clock_lead) > $macro_clock_tolerance} {
      flow::fail [format "the clock of %s leads its registers by %.1f ps" $name $lead]
    }
  }
}
close $channel
puts [exec cat $flow::reports/4_cts_macro_taps.txt]
set_dont_touch [lmap {name tap} $taps {[dict get $tap buffer] getName}]
