source flow/lib.tcl
source flow/scan.tcl
source flow/$::env(DESIGN)/setup.tcl
source $::env(ECO_SETTINGS)
source $::env(ECO_CONES)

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
set db [ord::get_db]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# every net whose pins change loses its wires and is routed again
set touched [dict create]
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {point inst} {
  lassign $point x y
  lassign [centre $inst] cell_x cell_y
  return [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
}

# The signal of a leaf may reach the window through repair buffers and
# inverter pairs. Every net of that tree with an even count of inverters
# carries the same value, so the cone takes the one whose driver is nearest
# the window.
proc nearest_tap {net point} {
  set best $net
  set best_distance ""
  set work [list [list $net 0]]
  set seen [dict create]
  while {[llength $work] > 0} {
    lassign [lindex $work 0] current inverted
    set work [lrange $work 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver [flow::driver_of $current]
    if {!$inverted && $driver ne ""} {
      set gap [distance $point [$driver getInst]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $current
        set best_distance $gap
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set class [flow::cell_class [$inst getMaster]]
      if {[$iterm isOutputSignal] || $class ni {buffer inverter}} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lappend work [list $output [expr {$class eq "inverter" ? !$inverted : $inverted}]]
      }
    }
  }
  return $best
}

global_route -start_incremental

# cells that the cones read and drive, which place the window
set anchors {}
set leaf_nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net kind object pin
  if {$kind eq "inst"} {
    set inst [$block findInst $object]
    if {$inst eq "NULL"} {
      flow::fail "cone leaf $object is not in the database"
      continue
    }
    dict set leaf_nets $net [[$inst findITerm $pin] getNet]
    lappend anchors $inst
  } else {
    dict set leaf_nets $net [[$block findBTerm $object] getNet]
  }
}
set port_drivers [dict create]
foreach port $eco_ports {
  set bterm [$block findBTerm $port]
  set driver [flow::driver_of [$bterm getNet]]
  if {$driver eq ""} {
    flow::fail "port $port has no driver"
    continue
  }
  dict set port_drivers $port $driver
  lappend anchors [$driver getInst]
}
flow::finish
set sum_x 0
set sum_y 0
foreach inst $anchors {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set anchor [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]

# new registers, scan flops unless the level keeps them off the chains
set new_cells {}
set new_registers {}
set scan_registers {}
foreach entry $eco_registers {
  lassign $entry name master
  set twin [flow::scan_twin $master]
  if {$twin ne "" && ![flow::excluded $name $scan_exclude]} {
    set master $twin
    lappend scan_registers $name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  lappend new_registers $inst
}
foreach entry $eco_cells {
  lassign $entry name master
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}

# nets: a leaf's nearest tap, or a new net of the cone
set nets [dict create]
proc cone_net {name} {
  global nets leaf_nets anchor block eco_prefix
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  if {[dict exists $leaf_nets $name]} {
    set net [nearest_tap [dict get $leaf_nets $name] $anchor]
  } else {
    set net [odb::dbNet_create $block $eco_prefix[string map {[ _ ] _ . _} $name]]
  }
  dict set nets $name $net
  return $net
}

set clocks [dict create]
foreach entry $eco_pins {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$pin eq "CLK"} {
    dict set clocks $name $net_name
    continue
  }
  eco_connect $iterm [cone_net $net_name]
}

# each changed port's driver takes the new cone, and what fed it before and
# now drives nothing goes, back to registers and named cells
set removed {}
proc sweep {net} {
  global removed
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] > 0} {
    return
  }
  set driver [flow::driver_of $net]
  if {$driver eq ""} {
    eco_touch $net
    return
  }
  set inst [$driver getInst]
  if {[flow::cell_class [$inst getMaster]] ni {logic buffer inverter tie} || [$inst isDoNotTouch]} {
    eco_touch $net
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $input ne "NULL" && ![$iterm isOutputSignal]} {
      lappend inputs $input
      eco_touch $input
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
  foreach name [lsort -unique [lmap input $inputs {$input getName}]] {
    set input [[flow::block] findNet $name]
    if {$input ne "NULL"} {
      sweep $input
    }
  }
}

foreach port $eco_ports {
  set driver [dict get $port_drivers $port]
  set inst [$driver getInst]
  set new_net [cone_net $port]
  if {[flow::cell_class [$inst getMaster]] eq "buffer"} {
    set iterm [$inst findITerm A]
    set old_net [$iterm getNet]
    eco_connect $iterm $new_net
  } else {
    set bterm [$block findBTerm $port]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $new_net
    eco_touch $new_net
  }
  set old_name [$old_net getName]
  if {[$block findNet $old_name] ne "NULL"} {
    sweep $old_net
  }
}
global_connect
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"

# the fill of the window gives way to the new cells; the removed cells'
# sites are filled again with the window at the end
set area 0.0
foreach inst $new_cells {
  set area [expr {$area + [flow::master_area [$inst getMaster]]}]
}
set core [$block getCoreArea]
set nearby {}
set reach [flow::dbu 100]
lassign $anchor anchor_x anchor_y
foreach inst [$block getInsts] {
  if {[flow::cell_class [$inst getMaster]] ne "fill"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $anchor_x) < $reach && abs($y - $anchor_y) < $reach} {
    lappend nearby $inst
  }
}
proc window_fill {box} {
  global nearby
  set fill {}
  set area 0.0
  foreach inst $nearby {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
        [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      lappend fill $inst
      set area [expr {$area + [flow::master_area [$inst getMaster]]}]
    }
  }
  return [list $fill $area]
}
set height [flow::dbu 2.16]
while 1 {
  set width [expr {int($height * $eco_window_aspect)}]
  lassign $anchor x y
  set x0 [expr {max([$core xMin], $x - $width / 2)}]
  set y0 [expr {max([$core yMin], $y - $height / 2)}]
  set x1 [expr {min([$core xMax], $x0 + $width)}]
  set y1 [expr {min([$core yMax], $y0 + $height)}]
  set x0 [expr {max([$core xMin], $x1 - $width)}]
  set y0 [expr {max([$core yMin], $y1 - $height)}]
  set window [odb::Rect x $x0 $y0 $x1 $y1]
  lassign [window_fill $window] fill fill_area
  if {$fill_area >= $eco_window_fill_ratio * $area || $height > [$core dy]} {
    break
  }
  set height [expr {$height + [flow::dbu 0.54]}]
}
set window_box [list [flow::microns $x0] [flow::microns $y0] [flow::microns $x1] [flow::microns $y1]]
puts [format "eco: window %.3f %.3f %.3f %.3f, %.1f um2 of fill for %.1f um2 of cells" {*}$window_box \
  $fill_area $area]
set window_fill [lmap inst $fill {$inst getName}]
foreach inst $fill {
  odb::dbInst_destroy $inst
}

# only the new cells move: the rest is locked while they are legalized
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($y0 + $y1) / 2}]
set region [odb::dbRegion_create $block ${eco_prefix}window]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region ${eco_prefix}window]
foreach inst $new_cells {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  $group addInst $inst
}
detailed_placement
foreach inst $new_cells {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $new_cells {
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    flow::fail "[$inst getName] was placed outside the window"
  }
}
flow::finish

# New flops take the clock net of the nearest register of their clock, and
# scan flops join a chain right after the nearest scan flop of their clock,
# so no chain changes clock anywhere new.
set registers {}
foreach inst [$block getInsts] {
  if {[flow::cell_class [$inst getMaster]] in {scan_flop flop} && $inst ni $new_registers} {
    lappend registers [list $inst [flow::clock_root [$inst findITerm CLK]] \
      [expr {[flow::cell_class [$inst getMaster]] eq "scan_flop"}]]
  }
}
proc nearest_register {inst clock scan} {
  global registers
  set best ""
  set best_distance ""
  set point [centre $inst]
  foreach entry $registers {
    lassign $entry candidate root is_scan
    if {$root ne $clock || ($scan && !$is_scan)} {
      continue
    }
    set gap [distance $point $candidate]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  return $best
}

set stitched {}
set enable [nearest_tap [flow::port_net scan_en] $anchor]
foreach inst $new_registers {
  set name [$inst getName]
  set clock [dict get $clocks $name]
  set neighbour [nearest_register $inst $clock 0]
  if {$neighbour eq ""} {
    flow::fail "no register of $clock near $name"
    continue
  }
  eco_connect [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
  if {$name ni $scan_registers} {
    continue
  }
  eco_connect [$inst findITerm SE] $enable
  set previous [nearest_register $inst $clock 1]
  set scan_net [[$previous findITerm QN] getNet]
  set next ""
  foreach iterm [$scan_net getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [flow::cell_class [$load getMaster]] eq "scan_flop") ||
        ([string match lockup_* [$load getName]] && $pin eq "D") ||
        ([string match scan_out_gate_* [$load getName]] && $pin eq "A")} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    flow::fail "the chain after [$previous getName] is not found"
    continue
  }
  eco_connect [$inst findITerm SI] $scan_net
  eco_connect $next [flow::output_net $inst QN]
  eco_touch [[$inst findITerm QN] getNet]
  lappend stitched [list $name [$previous getName]]
}
flow::finish

# wires of every changed net are laid again
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc eco_route {stage} {
  global signal_layers
  global_route -end_incremental -allow_congestion -congestion_report_file $flow::reports/${stage}_overflow.rpt
  flow::hook before_route
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow::reports/${stage}_drc.rpt -verbose 1 {*}$flow::route_options
  set violations [flow::drc_count $flow::reports/${stage}_drc.rpt]
  dict set flow::figures drc $violations
  if {$violations > 0} {
    flow::fail "routing after the ECO leaves $violations violations, see $flow::reports/${stage}_drc.rpt"
  }
}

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

eco_route eco1_route
flow::finish
flow::extract eco1_route
set misses [eco_timing eco1_route]

# a real miss is repaired, and the repair is placed and routed like the cones
if {[llength $misses] > 0} {
  puts "eco: repair of $misses"
  global_route -start_incremental
  set before_repair [lmap inst [$block getInsts] {$inst getName}]
  if {[lsearch -glob $misses "* setup *"] >= 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[lsearch -glob $misses "* hold *"] >= 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] in $before_repair} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  eco_route eco1_repair
  flow::finish
  flow::extract eco1_repair
  set misses [eco_timing eco1_repair]
}
foreach miss $misses {
  flow::fail "the ECO leaves a miss: $miss"
}

# the window is filled again
filler_placement -prefix ${eco_prefix}fill_ $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose -report_file_name $flow::reports/6_final_legality.txt} message]} {
  flow::fail "placement with fill is not legal: $message"
}
set violations [flow::drc_count $flow::reports/6_final_drc.rpt]
dict set flow::figures drc $violations
if {$violations > 0} {
  flow::fail "the filled layout has $violations violations, see $flow::reports/6_final_drc.rpt"
}
flow::hook after_fill
flow::check_macros
flow::check_supplies 6_final

flow::extract 6_final
eco_timing 6_final
flow::report_area 6_final
flow::save 6_final
write_verilog $flow::build/6_final.v

# what the round added and removed, and where
set channel [open $flow::reports/${eco_name}_cells.txt w]
puts $channel [format "window %.3f %.3f %.3f %.3f um" {*}$window_box]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $channel [format "added   %-44s %-24s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [flow::microns $x] [flow::microns $y]]
}
foreach entry $removed {
  puts $channel [format "removed %-44s %-24s" {*}$entry]
}
foreach name $window_fill {
  puts $channel "fill    $name"
}
foreach entry $stitched {
  puts $channel [format "chain   %-44s after %s" {*}$entry]
}
close $channel
flow::write_summary 6_final
flow::finish
