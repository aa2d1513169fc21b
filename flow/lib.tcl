namespace eval flow {
  variable build $::env(BUILD_DIR)
  variable reports $::env(BUILD_DIR)/reports
  variable failures {}
}

proc flow::microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc flow::dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc flow::value_of {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return 0
}

proc flow::block {} {
  return [ord::get_db_block]
}

proc flow::fail {message} {
  variable failures
  puts "FLOW-FAIL: $message"
  lappend failures $message
}

proc flow::finish {} {
  variable failures
  if {[llength $failures] > 0} {
    puts "[llength $failures] flow check(s) failed"
    exit 1
  }
}

# libraries

proc flow::read_physical {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

proc flow::read_timing {} {
  set_thread_count $::env(THREADS)
  define_corners slow fast
  foreach corner {slow fast} variable {LIBS_SLOW LIBS_FAST} {
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::env(DONT_USE)
}

# libraries of one corner by their names; the macros' views serve both

proc flow::libraries_of {corner} {
  set patterns [expr {$corner eq "slow" ? $::env(SLOW_LIBRARY_NAMES) : $::env(FAST_LIBRARY_NAMES)}]
  set names {}
  foreach lib [get_libs *] {
    set name [get_name $lib]
    foreach pattern [concat $patterns $::env(MACRO_LIBRARIES)] {
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# constraints, one file a mode, each timed at the slow and the fast corner

proc flow::read_constraints {modes} {
  variable scenes {}
  foreach mode $modes {
    read_sdc -mode $mode [file join $::env(SDC_DIR) $mode.sdc]
  }
  foreach mode $modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [libraries_of $corner]
      lappend scenes ${mode}_$corner
    }
  }
  set_mode [lindex $modes 0]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc flow::check_constraints {stage modes} {
  variable reports
  foreach mode $modes {
    set_mode $mode
    set report $reports/${stage}_check_setup_$mode.txt
    check_setup -verbose > $report
    set channel [open $report]
    set gaps [regexp -all -line {^Warning: There (is|are) } [read $channel]]
    close $channel
    if {$gaps > 0} {
      fail "constraints of mode $mode have $gaps kind(s) of gap, see $report"
    }
  }
  set_mode [lindex $modes 0]
}

# timing

proc flow::scene_slacks {scene delay} {
  variable reports
  set scratch $reports/.slacks.txt
  report_checks -path_delay $delay -scenes $scene -format end -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 > $scratch
  set worst 0.0
  set total 0.0
  set count 0
  set channel [open $scratch]
  while {[gets $channel line] >= 0} {
    if {[regexp {(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
      incr count
    }
  }
  close $channel
  file delete $scratch
  return [list $worst $total $count]
}

proc flow::report_timing {stage} {
  variable scenes
  variable reports
  set channel [open $reports/${stage}_timing.txt w]
  puts $channel [format "%-14s %-6s %10s %12s %8s" scene check wns_ps tns_ps failing]
  foreach scene $scenes {
    set delay [expr {[string match *_slow $scene] ? "max" : "min"}]
    lassign [scene_slacks $scene $delay] worst total count
    puts $channel [format "%-14s %-6s %10.1f %12.1f %8d" $scene \
      [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $count]
  }
  close $channel
  puts [exec cat $reports/${stage}_timing.txt]
  foreach scene $scenes {
    set delay [expr {[string match *_slow $scene] ? "max" : "min"}]
    report_checks -path_delay $delay -scenes $scene -group_path_count 10 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_paths_$scene.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_limits.txt
}

# area and cell mix

proc flow::cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP { return tap }
    ENDCAP* { return tap }
    CORE_SPACER { return fill }
  }
  foreach {pattern class} {
    SDF* scan_flop DFF* flop DLL* latch DHL* latch ICG* clock_gate
    BUF* buffer HB* buffer INV* inverter TIE* tie DECAP* fill FILL* fill
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return logic
}

proc flow::threshold_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return none
}

proc flow::report_area {stage} {
  variable reports
  set block [block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set counts [dict create]
  set areas [dict create]
  set thresholds [dict create]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr counts $class
    dict set areas $class [expr {[value_of $areas $class] + $area}]
    if {$class ni {macro fill}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      dict incr thresholds [threshold_of $master]
    }
  }
  set macro_area [value_of $areas macro]
  set channel [open $reports/${stage}_area.txt w]
  puts $channel [format "core %.2f x %.2f um, %.1f um2" \
    [microns [$core dx]] [microns [$core dy]] $core_area]
  puts $channel [format "utilization %.1f %% (cells %.1f um2, macros %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
  puts $channel ""
  puts $channel [format "%-12s %8s %12s" class count area_um2]
  foreach class [lsort [dict keys $counts]] {
    puts $channel [format "%-12s %8d %12.1f" $class [dict get $counts $class] \
      [dict get $areas $class]]
  }
  puts $channel ""
  puts $channel [format "%-12s %8s %8s" threshold cells share]
  foreach threshold [lsort [dict keys $thresholds]] {
    set count [dict get $thresholds $threshold]
    puts $channel [format "%-12s %8d %7.1f%%" $threshold $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  close $channel
  puts [exec cat $reports/${stage}_area.txt]
  return [expr {100.0 * [value_of $thresholds SLVT] / max(1, $cells)}]
}

# macros must sit inside the core, on the row grid, and apart from each other

proc flow::check_macros {} {
  set block [block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 ||
        ([$box yMin] - [$core yMin]) % $row_height != 0} {
      fail "macro $name is off the placement grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  return [llength $macros]
}

proc flow::check_supplies {stage} {
  variable reports
  foreach net {VDD VSS} {
    set report $reports/${stage}_grid_$net.txt
    if {[catch {check_power_grid -net $net -error_file $report} message]} {
      fail "supply $net is not connected: $message"
    }
  }
  set block [block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# stage results

proc flow::save {stage} {
  variable build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# floorplan

proc flow::master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc flow::netlist_area {scan_exclude} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![excluded [$inst getName] $scan_exclude]} {
      set master [$db findMaster $twin]
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  return [list $cells $macros]
}

proc flow::snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc flow::instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc flow::place_block {inst x y orient halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lassign $halo left bottom right top
  odb::dbBox_create $inst [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
}

proc flow::strap_spans {layer_name} {
  set spans {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box getDX] > [$box getDY]} {
          lappend spans [list [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

proc flow::free_tracks {layer_name vertical_edge lo hi} {
  set block [block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {$vertical_edge ? [$grid getGridY] : [$grid getGridX]}]
  set keep [expr {2 * [$layer getPitch]}]
  set spans [strap_spans $layer_name]
  set free {}
  foreach coordinate $coordinates {
    if {$coordinate < $lo || $coordinate > $hi} {
      continue
    }
    set clear 1
    foreach span $spans {
      lassign $span low high
      if {$coordinate > $low - $keep && $coordinate < $high + $keep} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $coordinate
    }
  }
  return [lsort -integer -unique $free]
}

# ports are spread evenly over a stretch of one edge, in the order given,
# alternating between the layers and snapped to free tracks; tracks taken by
# earlier calls stay taken

proc flow::place_edge_pins {edge ports layers lo hi} {
  variable taken
  set die [[block] getDieArea]
  set vertical_edge [expr {$edge in {west east}}]
  set low [dbu $lo]
  set high [dbu $hi]
  foreach layer $layers {
    set free {}
    foreach track [free_tracks $layer $vertical_edge $low $high] {
      if {![info exists taken($edge,$layer,$track)]} {
        lappend free $track
      }
    }
    set tracks($layer) $free
  }
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
    set free $tracks($layer)
    if {[llength $free] == 0} {
      error "no free track on $layer for port $port"
    }
    set slot [lsearch -sorted -integer -bisect $free [expr {int($target)}]]
    if {$slot < 0} {
      set slot 0
    } elseif {$slot + 1 < [llength $free] &&
              abs([lindex $free [expr {$slot + 1}]] - $target) < abs([lindex $free $slot] - $target)} {
      incr slot
    }
    set along [lindex $free $slot]
    set tracks($layer) [lreplace $free $slot $slot]
    set taken($edge,$layer,$along) 1
    switch $edge {
      west { set location [list [microns [$die xMin]] [microns $along]] }
      east { set location [list [microns [$die xMax]] [microns $along]] }
      south { set location [list [microns $along] [microns [$die yMin]]] }
      north { set location [list [microns $along] [microns [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc flow::interleave {args} {
  set keyed {}
  foreach list $args {
    set count [llength $list]
    set index 0
    foreach item $list {
      lappend keyed [list $item [expr {($index + 0.5) / $count}]]
      incr index
    }
  }
  return [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
}

proc flow::ports {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc flow::insert_taps {distance halo_x halo_y} {
  tapcell -distance $distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y
}

proc flow::check_pins {} {
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
      fail "port [$bterm getName] has no pin"
    }
  }
}

proc flow::hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    source $::env(FLOW_HOOKS)/$name.tcl
  }
}

proc flow::threshold_cells {tag} {
  return [get_lib_cells */*_ASAP7_75t_$tag]
}

proc flow::worst_setup {} {
  variable scenes
  set worst 1e9
  foreach scene $scenes {
    if {[string match *_slow $scene]} {
      set worst [expr {min($worst, [lindex [scene_slacks $scene max] 0])}]
    }
  }
  return $worst
}

proc flow::on_strap {net_name layer_name x y} {
  set net [[block] findNet $net_name]
  set x [dbu $x]
  set y [dbu $y]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name &&
          $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# cells whose names match go into a fence of their own

proc flow::fence {name box patterns} {
  set block [block]
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock] && [excluded [string map {\\ ""} [$inst getName]] $patterns]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "fence %s: %d cells in %.1f %.1f %.1f %.1f" $name $count $x1 $y1 $x2 $y2]
  return $count
}
