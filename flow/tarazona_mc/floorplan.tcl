# outline from the partition abstract, with the spine column west, the merge
# column east, the partitions stacked between them and a strip for the bus,
# crossings, TAP and test control on top
set site_width 0.054
set row_height 0.270
set partitions {}
foreach inst [flow::instances_of $partition_master] {
  if {![regexp $partition_index [string map {\\ ""} [$inst getName]] -> index]} {
    error "partition [$inst getName] does not match $partition_index"
  }
  lappend partitions [list $inst $index]
}
set partitions [lmap entry [lsort -integer -index 1 $partitions] {lindex $entry 0}]
set count [llength $partitions]
set master [[lindex $partitions 0] getMaster]
set partition_width [flow::microns [$master getWidth]]
set partition_height [flow::microns [$master getHeight]]

# partitions stand a whole number of pin grids apart, so that the pins of
# every partition meet the M4 and M6 tracks as those of the first one do,
# and the channel takes what is left
set step [expr {floor(($partition_height + $partition_channel) / $pin_grid) * $pin_grid}]
set channel [expr {$step - $partition_height}]
set spine [flow::snap_up $spine_width $site_width]
set core_width [flow::snap_up [expr {$spine + $partition_width + $merge_width}] $site_width]
set core_height [flow::snap_up [expr {$south_strip + $count * $step - $channel + $north_strip}] [expr {2 * $row_height}]]
lassign $die_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: %d partitions of %.3f x %.3f um, channel %.2f um, core %.3f x %.3f um" \
  $count $partition_width $partition_height $channel $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions in one column, partition 0 to the south
lassign $partition_halo halo_x halo_y
set column_x [expr {$margin_x + $spine}]
set heights {}
foreach inst $partitions {
  set y [expr {$margin_y + $south_strip + [llength $heights] * $step}]
  flow::place_block $inst $column_x $y R0 [list $halo_x $halo_y $halo_x $halo_y]
  lappend heights $y
}

flow::insert_taps $tap_distance $halo_x $halo_y

# the spine and the merge are fenced to a strip along the outer edge of their
# columns, so that none of their registers lands across the partitions, and
# the spine's first stage also to the height of the stream pins. The rest of
# the columns and the north strip stay free for the control logic and for
# repair buffers, which join no fence.
set strip_low [expr {$margin_y + $core_height - $north_strip}]
set outer_west [expr {$margin_x + $fence_width}]
set outer_east [expr {$margin_x + $core_width - $fence_width}]
set middle [expr {$margin_y + $south_strip + ($count * $step - $channel) / 2}]
set span_low [expr {$middle - $stream_span / 2}]
set span_high [expr {$middle + $stream_span / 2}]
flow::fence spine [list $margin_x $span_low $outer_west $span_high] $spine_cells
flow::fence merge [list $outer_east $margin_y [expr {$margin_x + $core_width}] $strip_low] $merge_cells

# each copy of the spine's second stage and of the merge's first stage is
# fenced in the inner half of its column beside the pins it serves, from the
# middle of the lower partition of its pair to the middle of the upper one.
# Packed any tighter, a spine copy's pins overflowed the router around it.
# The lane between the outer and the copy fences stays free for the logic
# and buffers beside them, since a fence admits only its own cells. A copy's
# fence takes its cells out of the column fence above.
set inner_west [expr {$column_x - $halo_x}]
set inner_east [expr {$column_x + $partition_width + $halo_x}]
set west_middle [expr {$margin_x + $spine / 2}]
set east_middle [expr {($column_x + $partition_width + $margin_x + $core_width) / 2}]
for {set copy 0} {2 * $copy < $count} {incr copy} {
  set pair [lrange $partitions [expr {2 * $copy}] [expr {2 * $copy + 1}]]
  set low [[lindex $pair 0] getBBox]
  set high [[lindex $pair end] getBBox]
  if {[llength $pair] == 2} {
    set bottom [flow::microns [expr {([$low yMin] + [$low yMax]) / 2}]]
    set top [flow::microns [expr {([$high yMin] + [$high yMax]) / 2}]]
  } else {
    set bottom [flow::microns [$low yMin]]
    set top [flow::microns [$low yMax]]
  }
  set bottom [expr {$margin_y + round(($bottom - $margin_y) / $row_height) * $row_height}]
  set top [expr {$margin_y + round(($top - $margin_y) / $row_height) * $row_height}]
  flow::fence spine_copy$copy [list $west_middle $bottom $inner_west $top] \
    [list [format $spine_copy_cells $copy]]
  flow::fence merge_copy$copy [list $inner_east $bottom $east_middle $top] \
    [list [format $merge_copy_cells $copy]]
}

# a flop's output inverter joins the flop's fence. Left outside, it is pushed
# past the fence's edge, and the weak scan flop then drives that distance.
foreach group [[flow::block] getGroups] {
  foreach inst [$group getInsts] {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set reader [$iterm getInst]
      if {[$iterm isInputSignal] && [$reader getGroup] eq "NULL" &&
          [flow::cell_class [$reader getMaster]] in {inverter buffer}} {
        $group addInst $reader
      }
    }
  }
  puts [format "fence %s: %d cells with the output inverters" [$group getName] [llength [$group getInsts]]]
}

# M7 lands on the partitions' M6 pins, and M8 and M9 carry only the supply
# from the bumps. Each layer from M7 up alternates straps or bands of the two nets,
# because a partition draws most of its current under its macro row, which M8
# alone would carry up to 50 um sideways to the nearest bump of the net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m5_width 0.12
set m5_spacing 0.072
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
set m7_band [expr {$m7_straps * $m7_width + ($m7_straps - 1) * $m7_gap}]
for {set strap 0} {$strap < $m7_straps} {incr strap} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width \
    -spacing [expr {$m7_band + $m7_spacing - $m7_width}] -pitch $m7_pitch \
    -offset [expr {2.0 + $strap * ($m7_width + $m7_gap)}]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch [expr {2 * ($m8_width + $m8_spacing)}] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch [expr {2 * ($m9_width + $m9_spacing)}] -offset 3.0 -starts_with POWER

# The grid drops each M5 strap that reaches into the partitions' halo or over
# a partition, so a rail's followpins at a column's edge can hang from a strap
# 5 um away. That rail's strap is laid again a strap pair's pitch at a time
# away from the partitions until it clears the halo by the wide-metal spacing
# and stands more than a pair's pitch from any other strap, since the
# generator drops a later strap within about 0.15 um of another.
set edge_laid {}
if {$edge_straps} {
  set pair [expr {$m5_width + $m5_spacing}]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set reach [expr {[flow::microns [$m5 getSpacing [flow::dbu $m5_width]]] + $m5_width / 2}]
  set halo_west Inf
  set halo_east -Inf
  foreach inst $partitions {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set halo_west [expr {min($halo_west, [flow::microns [expr {[$box xMin] - [$halo xMin]}]])}]
    set halo_east [expr {max($halo_east, [flow::microns [expr {[$box xMax] + [$halo xMax]}]])}]
  }

  # the grid starts with the ground net
  set origins [dict create VSS [expr {$margin_x + $strap_offset}] VDD [expr {$margin_x + $strap_offset + $pair}]]
  set taken {}
  foreach {edge direction} [list $halo_west -1 $halo_east 1] {
    dict for {net origin} $origins {
      # the rail's strap that falls short of clearing the halo by less than a pitch
      for {set x $origin} {$x < $margin_x + $core_width} {set x [expr {$x + $strap_pitch}]} {
        set depth [expr {$direction * ($x - $edge)}]
        if {$depth < $reach - 1e-6 && $depth >= $reach - $strap_pitch - 1e-6} {
          break
        }
      }
      if {$depth + $strap_pitch < $reach + $pair} {
        continue
      }
      set free 0
      while {!$free} {
        set x [flow::microns [flow::dbu [expr {$x + $direction * $pair}]]]
        set free [expr {$direction * ($x - $edge) >= $reach - 1e-6}]
        foreach other [dict values $origins] {
          set steps [expr {round(($x - $other) / $strap_pitch)}]
          if {abs($x - $other - $steps * $strap_pitch) < $pair + 1e-6} {
            set free 0
          }
        }
        foreach other $taken {
          if {abs($x - $other) < $pair + 1e-6} {
            set free 0
          }
        }
      }
      lappend taken $x
      lappend edge_laid $net $x
      add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $strap_pitch \
        -offset [expr {$x - $margin_x}] -number_of_straps 1 -nets $net
    }
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7, and between M8 and M9, break the
# kit's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m9_cut_pitch
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $landing_cut_pitch

# M7 bands of the partitions' own grid, where they are set, take the place of
# the core grid's bands over the partitions, where the top routes next to
# nothing on M7
if {$partition_m7_straps > 0} {
  for {set strap 0} {$strap < $partition_m7_straps} {incr strap} {
    add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
      -pitch $m7_pitch -offset [expr {$m7_width / 2 + $strap * ($m7_width + $partition_m7_gap)}]
  }
  add_pdn_connect -grid partitions -layers {M7 M8}
}
pdngen

# every followpin that an edge strap crosses has its stack on it
foreach {net x} $edge_laid {
  set centre [flow::dbu $x]
  set rails 0
  set stacks 0
  foreach swire [[[flow::block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M4" && [$box xMin] + [$box xMax] == 2 * $centre} {
          incr stacks
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box xMin] < $centre && [$box xMax] > $centre} {
        incr rails
      }
    }
  }
  puts [format "edge strap %s at %.3f um: %d followpins, %d stacks" $net $x $rails $stacks]
  if {$stacks < $rails} {
    flow::fail [format "edge strap %s at %.3f um reaches %d of %d followpins" $net $x $stacks $rails]
  }
}

# bumps in a checkerboard of the two nets, so that each lies 50 um from four
# of the other net and 71 um from its own. Each lists the M9 straps of its
# net that its pad covers, for the supply analysis.
set bumps [open $::env(BUILD_DIR)/bumps.csv w]
puts $bumps "net,x_um,y_um,straps_um"
set m9_centres {}
foreach net {VDD VSS} {
  foreach swire [[[flow::block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_centres $net [flow::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
set column 0
for {set x [expr {$margin_x + $bump_pitch / 2}]} {$x < $margin_x + $core_width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y [expr {$margin_y + $bump_offset}]} {$y < $margin_y + $core_height - $bump_pad / 2} {set y [expr {$y + $bump_pitch}]} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set covered {}
    foreach centre [lsort -real -unique [dict get $m9_centres $net]] {
      if {abs($centre - $x) <= ($bump_pad - $m9_width) / 2} {
        lappend covered [format %.3f $centre]
      }
    }
    if {[llength $covered] < 2} {
      flow::fail [format "bump %s at %.2f %.2f covers %d M9 straps of its net" $net $x $y [llength $covered]]
    }
    puts $bumps [format "%s,%.3f,%.3f,%s" $net $x $y [join $covered " "]]
    incr row
  }
  incr column
}
close $bumps

# streams and core_clk at mid-height west, pixels at mid-height east, each
# partition's scan ports at its own height, and the bus, TAP and test control
# on the north edge
set fill [concat [flow::ports fill_data*] fill_valid]
set side [concat [flow::ports side_data*] side_valid]
set streams [flow::interleave $fill $side]
set streams [linsert $streams [expr {[llength $streams] / 2}] core_clk]
flow::place_edge_pins west $streams $pin_layers $span_low $span_high
flow::place_edge_pins east [flow::interleave [flow::ports pix_data*] [flow::ports pix_valid*]] \
  $pin_layers $span_low $span_high
set index 0
foreach y $heights {
  set ports {}
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend ports [expr {4 * $index + $chain}]
  }
  set low [expr {$y + 0.2 * $partition_height}]
  set high [expr {$y + 0.4 * $partition_height}]
  flow::place_edge_pins west [lmap port $ports {format "scan_in\[%d\]" $port}] $pin_layers $low $high
  flow::place_edge_pins east [lmap port $ports {format "scan_out\[%d\]" $port}] $pin_layers $low $high
  incr index
}
set top_chains [lmap chain {0 1} {expr {$scan_first + $chain}}]
flow::place_edge_pins west [lmap port $top_chains {format "scan_in\[%d\]" $port}] $pin_layers \
  $strip_low [expr {$margin_y + $core_height}]
flow::place_edge_pins east [lmap port $top_chains {format "scan_out\[%d\]" $port}] $pin_layers \
  $strip_low [expr {$margin_y + $core_height}]
set north [concat hclk hresetn hsel [flow::ports haddr*] [flow::ports htrans*] hwrite [flow::ports hsize*] \
  [flow::ports hwdata*] hready [flow::ports hrdata*] hreadyout hresp \
  tck trst_n tms tdi tdo tdo_en core_rst_n test_mode scan_en]
flow::place_edge_pins north $north $north_pin_layers $margin_x [expr {$margin_x + $core_width}]
