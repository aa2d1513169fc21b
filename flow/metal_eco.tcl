source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl
source $::env(ECO_SETTINGS)

# libraries of three corners, and every mode at each
set_thread_count $::env(THREADS)
define_corners {*}$eco_corners
foreach corner $eco_corners variable {LIBS_SLOW LIBS_TYPICAL LIBS_FAST} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(DONT_USE)
read_db $::env(ECO_START)
set ::clock_tree_built 1

set flow::scenes {}
foreach mode $tree_modes {
  read_sdc -mode $mode [file join $::env(SDC_DIR) $mode.sdc]
}
foreach mode $tree_modes {
  foreach corner $eco_corners {
    set libraries {}
    foreach lib [get_libs *] {
      set name [get_name $lib]
      foreach pattern [concat [dict get $eco_library_names $corner] $::env(MACRO_LIBRARIES)] {
        if {[string match $pattern $name]} {
          lappend libraries $name
        }
      }
    }
    define_scene ${mode}_$corner -mode $mode -liberty [lsort -unique $libraries]
    lappend flow::scenes ${mode}_$corner
  }
}
set_mode [lindex $tree_modes 0]
source $::env(PLATFORM_DIR)/setRC.tcl
flow::hook after_constraints
source flow/$::env(DESIGN)/clock.tcl
foreach mode $tree_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $tree_modes 0]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [flow::block]
set tech [[ord::get_db] getTech]

# cells and wire lengths at the start
proc cell_list {} {
  set cells {}
  foreach inst [[flow::block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}

proc write_lengths {file} {
  set channel [open $file w]
  foreach net [[flow::block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    puts $channel [format "%s %.3f" [$net getName] [expr {$wire eq "NULL" ? 0.0 : [flow::microns [$wire getLength]]}]]
  }
  close $channel
}

set start_cells [cell_list]
write_lengths $flow::reports/${eco_name}_lengths_before.txt

# the planned supply metal, each object checked against the database first:
# the net and layers exist, each stack sits on a followpin of its net, and
# each strap piece lies beside the other net's strap at the grid's spacing
set plan [open $::env(ECO_PLAN)]
set plan_lines [split [read $plan] "\n"]
close $plan

proc supply_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $boxes
}

proc covers {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set new_wires {}
set new_vias {}
foreach line $plan_lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    units {
      if {[lindex $words 1] != [$tech getDbUnitsPerMicron]} {
        flow::fail "the plan is in [lindex $words 1] units a micron, the database in [$tech getDbUnitsPerMicron]"
      }
    }
    strap {
      lassign $words kind net_name layer_name width x y0 y1
      lappend new_wires [list $net_name $layer_name [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1 STRIPE]
    }
    wire {
      lassign $words kind net_name layer_name width x0 y0 x1 y1 shape
      set half [expr {$width / 2}]
      if {$y0 == $y1} {
        set box [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
      } else {
        set box [list [expr {$x0 - $half}] [expr {min($y0, $y1) - $half}] [expr {$x0 + $half}] \
          [expr {max($y0, $y1) + $half}]]
      }
      lappend new_wires [list $net_name $layer_name {*}$box [expr {$shape eq "" ? "STRIPE" : $shape}]]
    }
    via {
      lappend new_vias [lrange $words 1 end]
    }
    skipped -
    "" {}
    default {
      flow::fail "unparsed line of the plan: $line"
    }
  }
}
if {[llength $new_wires] == 0 || [llength $new_vias] == 0} {
  flow::fail "the plan $::env(ECO_PLAN) holds no strap or no via"
}
flow::finish

set swires [dict create]
foreach entry [concat $new_wires $new_vias] {
  set net_name [lindex $entry 0]
  if {![dict exists $swires $net_name]} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      flow::fail "supply net $net_name is not in the database"
      continue
    }
    dict set swires $net_name [odb::dbSWire_create $net ROUTED]
  }
}
flow::finish

foreach entry $new_wires {
  lassign $entry net_name layer_name x0 y0 x1 y1 shape
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    flow::fail "layer $layer_name is not in the technology"
    continue
  }
  if {$layer_name eq $eco_strap_layer} {
    set spacing [flow::dbu $eco_strap_spacing]
    set other [$block findNet $eco_strap_neighbour]
    if {![covers [supply_boxes $other $layer_name] [expr {$x1 + $spacing + 1}] $y0] ||
        ![covers [supply_boxes $other $layer_name] [expr {$x1 + $spacing + 1}] $y1]} {
      flow::fail "the $net_name strap at x = [flow::microns $x0] um has no $eco_strap_neighbour strap at the grid's spacing"
    }
  }
  odb::dbSBox_create [dict get $swires $net_name] $layer $x0 $y0 $x1 $y1 $shape
}
set followpins [dict create]
foreach entry $new_vias {
  lassign $entry net_name via_name x y
  set via [$block findVia $via_name]
  if {$via eq "NULL"} {
    set via [$tech findVia $via_name]
  }
  if {$via eq "NULL"} {
    flow::fail "via $via_name is not in the database"
    continue
  }
  set bottom [[$via getBottomLayer] getName]
  if {$bottom eq "M2"} {
    if {![dict exists $followpins $net_name]} {
      dict set followpins $net_name [supply_boxes [$block findNet $net_name] M2]
    }
    if {![covers [dict get $followpins $net_name] $x $y]} {
      flow::fail "the stack at ([flow::microns $x], [flow::microns $y]) um is on no $net_name followpin"
    }
  }
  odb::dbSBox_create [dict get $swires $net_name] $via $x $y STRIPE
}
puts [format "eco: %d supply wires and %d supply vias added" [llength $new_wires] [llength $new_vias]]
flow::finish

# signal nets that the router's rule check names, and the count of its
# violations; a violation without its sources fails
proc violation_nets {report} {
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    flow::fail "the rule check wrote no report to $report"
    flow::finish
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  set sources 0
  set nets [dict create]
  foreach line $lines {
    if {[regexp {^violation type:} $line]} {
      incr count
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line unused names]} {
      continue
    }
    incr sources
    foreach word [regexp -all -inline {\S+} $names] {
      if {![regexp {^net:(.+)$} $word unused net_name]} {
        continue
      }
      set net [[flow::block] findNet $net_name]
      if {$net eq "NULL"} {
        flow::fail "the rule check names net $net_name, which is not in the database"
      } elseif {![$net isSpecial]} {
        dict set nets $net_name 1
      }
    }
  }
  if {$sources != $count} {
    flow::fail "the rule check found $count violations with $sources source lines in $report"
  }
  flow::finish
  return [list $count $nets]
}

# The router's rule check on the layout with the new metal names the nets in
# its way. A clock net among them is held, not rerouted, since clock wires
# set the trees' arrivals, which the partitions' hold margins rest on.
lassign [violation_nets $flow::reports/${eco_name}_conflicts.rpt] conflict_count conflict_nets
if {$conflict_count == 0} {
  flow::fail "the rule check finds nothing in the way of the new metal"
}
flow::finish
set in_the_way [dict create]
set clock_conflicts [dict create]
dict for {net_name unused} $conflict_nets {
  if {[[$block findNet $net_name] getSigType] eq "CLOCK"} {
    dict set clock_conflicts $net_name 1
  } else {
    dict set in_the_way $net_name 1
  }
}
set channel [open $flow::reports/${eco_name}_in_the_way.txt w]
foreach net_name [lsort [dict keys $in_the_way]] {
  puts $channel "net $net_name"
}
foreach net_name [lsort [dict keys $clock_conflicts]] {
  puts $channel "clock $net_name"
}
close $channel
puts [format "eco: %d violations against the new metal, %d signal nets in the way, %d clock nets beside it held" \
  $conflict_count [dict size $in_the_way] [dict size $clock_conflicts]]

# wires of the nets near the new metal, read before the route: the raw
# codes compare, and the decoded steps lay a wire again
proc wire_raw {wire} {
  set raw {}
  set count [$wire count]
  for {set index 0} {$index < $count} {incr index} {
    lappend raw [$wire getOpcode $index] [$wire getData $index]
  }
  return $raw
}

proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 { lappend ops [list rect {*}[$decoder getRect]] }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lappend ops [list rule [$decoder getRule]] }
      12 { return $ops }
      default { return "" }
    }
  }
}

proc encode_wire {net ops} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $ops $index]
    switch -- [lindex $step 0] {
      path {
        set next [lindex $ops [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath [lindex $step 1] [lindex $step 2] [lindex $next 1]
          incr index
        } else {
          $encoder newPath [lindex $step 1] [lindex $step 2]
        }
      }
      point { $encoder addPoint [lindex $step 1] [lindex $step 2] }
      point_ext { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
      via { $encoder addVia [lindex $step 1] }
      tech_via { $encoder addTechVia [lindex $step 1] }
      rect { $encoder addRect {*}[lrange $step 1 4] }
      iterm { $encoder addITerm [lindex $step 1] }
      bterm { $encoder addBTerm [lindex $step 1] }
    }
  }
  $encoder end
}

set near_left [expr {[lindex [lsort -real [lmap entry $new_wires {lindex $entry 2}]] 0] - [flow::dbu $eco_restore_reach]}]
set near_right [expr {[lindex [lsort -real -decreasing [lmap entry $new_wires {lindex $entry 4}]] 0] + [flow::dbu $eco_restore_reach]}]
set near_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $in_the_way [$net getName]]} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] < $near_left || [$box xMin] > $near_right} {
    continue
  }
  dict set near_wires [$net getName] raw [wire_raw $wire]
  dict set near_wires [$net getName] ops [wire_ops $wire]
}
puts "eco: [dict size $near_wires] wires within $eco_restore_reach um of the new metal kept for comparison"

# Every other net goes first, so that it gives way last and the router's
# repair moves the nets in the way rather than their neighbours.
# Clock nets are also held.
set held_nets {}
set first_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $in_the_way [$net getName]]} {
    continue
  }
  lappend first_nets [$net getName]
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $first_nets] nets give way last, [llength $held_nets] clock nets held"
flow::hook before_route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -first_nets $first_nets \
  -output_drc $flow::reports/${eco_name}_route_drc.rpt -verbose 1 {*}$flow::route_options
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Neighbours that the repair moved get their old wires back wherever the
# rerouted nets leave room: each round puts back every moved neighbour, and
# those that the rule check then names keep the router's wires.
set moved {}
foreach name [dict keys $near_wires] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_raw $wire] ne [dict get $near_wires $name raw]} {
    lappend moved $name
  }
}
set routed_wires [dict create]
set unrestorable 0
foreach name $moved {
  set net [$block findNet $name]
  set ops [expr {[$net getWire] eq "NULL" ? "" : [wire_ops [$net getWire]]}]
  if {$ops eq "" || [dict get $near_wires $name ops] eq ""} {
    incr unrestorable
    continue
  }
  dict set routed_wires $name $ops
}
set restored [dict create]
set kept [dict create]
for {set round 1} {$round <= $eco_restore_rounds} {incr round} {
  dict for {name ops} $routed_wires {
    if {[dict exists $restored $name] || [dict exists $kept $name]} {
      continue
    }
    set net [$block findNet $name]
    encode_wire $net [dict get $near_wires $name ops]
    if {[wire_raw [$net getWire]] ne [dict get $near_wires $name raw]} {
      flow::fail "the old wire of $name was not laid again exactly"
    }
    dict set restored $name 1
  }
  flow::finish
  lassign [violation_nets $flow::reports/${eco_name}_restore_$round.rpt] count named
  set reverted 0
  dict for {name unused} $named {
    if {[dict exists $restored $name]} {
      encode_wire [$block findNet $name] [dict get $routed_wires $name]
      dict unset restored $name
      dict set kept $name 1
      incr reverted
    }
  }
  puts "eco: restore round $round, [dict size $restored] neighbours back as they were, $reverted keep the router's wires, $count violations"
  if {$count == 0 || $reverted == 0} {
    break
  }
}
puts [format "eco: %d neighbours moved by the repair, %d back as they were, %d not restorable" \
  [llength $moved] [dict size $restored] $unrestorable]
set violations [flow::drc_count $flow::reports/${eco_name}_route_drc.rpt]
dict set flow::figures drc $violations
if {$violations > 0} {
  flow::fail "routing after the ECO leaves $violations violations, see $flow::reports/${eco_name}_route_drc.rpt"
}
flow::finish

# no cell is added, removed, moved or resized
set end_cells [cell_list]
if {$end_cells ne $start_cells} {
  set changed 0
  foreach before $start_cells after $end_cells {
    if {$before ne $after} {
      incr changed
      if {$changed <= 10} {
        flow::fail "cell changed: $before -> $after"
      }
    }
  }
}
flow::finish

# setup at the slow and typical corners and hold at all three, every mode
proc eco_timing {stage} {
  global eco_setup_margin eco_hold_margin
  set channel [open $flow::reports/${stage}_timing.txt w]
  puts $channel [format "%-18s %-6s %10s %12s %8s" scene check wns_ps tns_ps failing]
  set misses {}
  foreach scene $flow::scenes {
    set checks [expr {[string match *_fast $scene] ? {hold} : {setup hold}}]
    foreach check $checks {
      lassign [flow::scene_slacks $scene [dict get {setup max hold min} $check]] worst total count
      puts $channel [format "%-18s %-6s %10s %12.1f %8d" $scene $check \
        [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $total $count]
      dict set flow::figures ${check}_wns_ps.$scene $worst
      set margin [expr {$check eq "setup" ? $eco_setup_margin : $eco_hold_margin}]
      if {$worst ne "" && $worst < $margin} {
        lappend misses "$scene $check $worst"
      }
    }
  }
  close $channel
  puts [exec cat $flow::reports/${stage}_timing.txt]
  foreach scene $flow::scenes {
    set delay [expr {[string match *_fast $scene] ? "min" : "max"}]
    report_checks -path_delay $delay -scenes $scene -group_path_count 10 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 1 > $flow::reports/${stage}_paths_$scene.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow::reports/${stage}_limits.txt
  return $misses
}

# A metal-only change adds no hold buffer, so a miss is reported, not repaired.
flow::check_macros
flow::check_supplies 6_final
flow::extract 6_final
set misses [eco_timing 6_final]
foreach miss $misses {
  flow::fail "the ECO leaves a miss: $miss"
}
flow::report_area 6_final
flow::save 6_final
write_verilog $flow::build/6_final.v
write_lengths $flow::reports/${eco_name}_lengths_after.txt
flow::write_summary 6_final
flow::finish
