proc flow::scan_twin {name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc flow::excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc flow::port_net {name} {
  set block [block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc flow::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# a flop is replaced rather than swapped, since the scan twin has more pins

proc flow::scan_swap {exclude clocks scan_enable} {
  variable reports
  set block [block]
  set db [ord::get_db]
  set enable [port_net $scan_enable]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[excluded $name $exclude] || [clock_root [$inst findITerm CLK]] ni $clocks} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    $inst rename ${name}__plain
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }

  # clock gates take the scan enable on their test pin
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm SE]
      if {[$iterm getNet] ne $enable} {
        $iterm disconnect
        $iterm connect $enable
        incr gates
      }
    }
  }

  global_connect

  set channel [open $reports/scan_swap.txt w]
  puts $channel "swapped $swapped"
  puts $channel "clock gates tied to $scan_enable: $gates"
  puts $channel "kept off the chains: [llength $kept]"
  foreach name $kept {
    puts $channel "  $name"
  }
  close $channel
  puts "scan: $swapped flops swapped, [llength $kept] kept plain, $gates clock gates tied"
}

proc flow::clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# chains are bands of equal flop count across the die's shorter side, each
# walked along the longer side in columns that turn at either end

proc flow::scan_order {flops chains column_width} {
  set die [[block] getDieArea]
  set landscape [expr {[$die dx] >= [$die dy]}]
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst [expr {$landscape ? $y : $x}] [expr {$landscape ? $x : $y}]]
  }
  set points [lsort -real -index 1 $points]
  set count [llength $points]
  set step [dbu $column_width]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set keyed {}
    foreach point [lrange $points $first $last] {
      lassign $point inst across along
      set column [expr {$along / $step}]
      set turn [expr {$column % 2 == 0 ? $across : -$across}]
      lappend keyed [list $inst $column $turn]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend order [lmap entry $keyed {lindex $entry 0}]
  }
  return $order
}

proc flow::distance {point inst} {
  lassign $point x y
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc flow::add_lockup {name master clock_net data_net near} {
  set block [block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

proc flow::add_output_gate {name master data_net enable_net port} {
  set block [block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect [free_scan_output $port]
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gate
}

proc flow::free_scan_output {name} {
  set block [block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

proc flow::scan_stitch {args} {
  variable build
  variable reports
  array set option {-chains 1 -exclude {} -clocks {} -column_width 10 -lockup DLLx1_ASAP7_75t_R
    -gate AND2x2_ASAP7_75t_R -end_lockup 1 -first 0 -scan_in scan_in -scan_out scan_out
    -scan_enable scan_en}
  array set option $args
  set block [block]
  set enable [port_net $option(-scan_enable)]
  set inserted {}

  set flops {}
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set root [clock_root [$inst findITerm CLK]]
    if {[excluded $name $option(-exclude)] || $root ni $option(-clocks)} {
      continue
    }
    lappend flops $inst
    dict set domains $inst $root
  }

  # clock domains follow each other in the order given, so each chain changes
  # clock at most once per domain boundary. Each domain's stretch is walked
  # from the end nearer the point before it, the scan input for the first,
  # as the scan input is timed at the functional rate.
  set order {}
  set chain_index 0
  foreach chain [scan_order $flops $option(-chains) $option(-column_width)] {
    set port "$option(-scan_in)\[[expr {$option(-first) + $chain_index}]\]"
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set point [list [$box xMin] [$box yMin]]
    set sorted {}
    foreach clock $option(-clocks) {
      set stretch {}
      foreach inst $chain {
        if {[dict get $domains $inst] eq $clock} {
          lappend stretch $inst
        }
      }
      if {[llength $stretch] == 0} {
        continue
      }
      if {[distance $point [lindex $stretch end]] < [distance $point [lindex $stretch 0]]} {
        set stretch [lreverse $stretch]
      }
      lappend sorted {*}$stretch
      set point [[lindex $stretch end] getLocation]
    }
    lappend order $sorted
    incr chain_index
  }

  set listing [open $build/scan_chains.txt w]
  set summary [open $reports/scan_chains.txt w]
  set lockups 0
  set chain_index 0
  foreach chain $order {
    set port [expr {$option(-first) + $chain_index}]
    set previous [port_net "$option(-scan_in)\[$port\]"]
    set previous_clock ""
    set previous_inst ""
    set position 0
    foreach inst $chain {
      set clock [dict get $domains $inst]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [add_lockup lockup_${chain_index}_$position $option(-lockup) \
          [[$previous_inst findITerm CLK] getNet] $previous $previous_inst]
        set previous [output_net $latch Q]
        lappend inserted $latch
        incr lockups
      }
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      set previous_clock $clock
      set previous_inst $inst
      puts $listing "$chain_index $position [$inst getName]"
      incr position
    }
    if {$option(-end_lockup) && $previous_inst ne ""} {
      set latch [add_lockup lockup_${chain_index}_end $option(-lockup) \
        [[$previous_inst findITerm CLK] getNet] $previous $previous_inst]
      set previous [output_net $latch Q]
      lappend inserted $latch
      incr lockups
    }

    # the port follows the chain only while scan_en is high, so outside shift
    # it is a constant and the latch opening on the falling edge is no path
    lappend inserted [add_output_gate scan_out_gate_$chain_index $option(-gate) $previous $enable \
      "$option(-scan_out)\[$port\]"]
    puts $summary "chain $chain_index: $position flops, scan_in\[$port\] to scan_out\[$port\]"
    incr chain_index
  }
  puts $summary "lockup latches: $lockups"
  puts $summary "output gates: $chain_index"
  global_connect

  # repair would otherwise resize or rebuild the cells put in here
  set_dont_touch [lmap inst $inserted {$inst getName}]
  close $listing
  close $summary
  puts [exec cat $reports/scan_chains.txt]
}
