source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/2_scan.odb
read_tile_liberty $corner

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_max_transition $max_slew [current_design]
source $platform_dir/setRC.tcl
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
set_dont_use $dont_use_cells
unset_dont_use $scan_flops
set_dont_use $repair_dont_use

# CHANNEL KEEP-OUT
# The global placer diverges on the station fences (it reports a negative
# region utilization), so the fences are lifted for it. Stations wait as
# fixed cells in their channel and every channel is blocked to other cells.
# The blockages go before legalization, which leaves the channels open to the
# repeaters that repair adds.
# A station's own nets, without the clock, reset and scan enable that it
# shares with every other flop. These are found by their fanout, as when the
# floorplan chose the stations. Counted, they drew every station flop behind
# an inverter to the middle of its fence, up to 45 um from the inverter and
# the pin that it serves, and the detailed route failed where they met.
proc station_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 16}]
}

# Only the partition pins on the fence's edges count. A packet station's
# input net also reaches the near engines' pins, which drew it 90 um away
# from the engine pin that it serves, and a configuration station's reaches
# the table's pins on the far edge.
proc pin_target {inst box} {
  lassign $box x0 y0 x1 y1
  set reach [ord::microns_to_dbu 1.0]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![station_net $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set pin [$other getBBox]
      if {[[[$other getInst] getMaster] isBlock] &&
          [$pin xMax] >= $x0 - $reach && [$pin xMin] <= $x1 + $reach &&
          [$pin yMax] >= $y0 - $reach && [$pin yMin] <= $y1 + $reach} {
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
      }
    }
  }
  return [expr {$count == 0 ? {0 0} : [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]}]
}

# Stations are spread without overlap over the rows of their fence, each
# near the partition pins that it serves and at most station_density of a
# row. Packed as one block at 87%, the E1 and E3 stations overflowed the
# global route around them. Stacked fixed cells leave an overflow that the
# global placer can never remove, and it then diverges.
proc station_targets {members box} {
  set targets {}
  foreach inst $members {
    set target [pin_target $inst $box]
    if {$target ne {0 0}} {
      dict set targets $inst $target
    }
  }
  # A flop behind a station's inverter has no partition pin of its own, so
  # it follows the members that share its nets.
  foreach inst $members {
    if {[dict exists $targets $inst]} {
      continue
    }
    set near {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![station_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[dict exists $targets [$other getInst]]} {
          lappend near [dict get $targets [$other getInst]]
        }
      }
    }
    if {[llength $near] > 0} {
      dict set targets $inst [list [mean [lmap point $near {lindex $point 0}]] [mean [lmap point $near {lindex $point 1}]]]
    }
  }
  set centre [list [mean [lmap point [dict values $targets] {lindex $point 0}]] \
    [mean [lmap point [dict values $targets] {lindex $point 1}]]]
  foreach inst $members {
    if {![dict exists $targets $inst]} {
      dict set targets $inst $centre
    }
  }
  return $targets
}

proc spread_in_channel {members box} {
  global station_density
  lassign $box x0 y0 x1 y1
  set lanes {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set lane_x0 [expr {[$row_box xMin] + (max($x0 - [$row_box xMin], 0) + $site - 1) / $site * $site}]
    set lane_x1 [expr {[$row_box xMin] + (min($x1, [$row_box xMax]) - [$row_box xMin]) / $site * $site}]
    if {$lane_x1 > $lane_x0 && [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1} {
      lappend lanes [list [$row_box yMin] $lane_x0 $lane_x1 [$row getOrient]]
    }
  }
  if {[llength $lanes] == 0} {
    utl::error FLW 5 "no rows in the station fence $box"
  }
  set targets [station_targets $members $box]

  # Cells go in the order of their targets along the fence. Each takes a
  # share of the fence's length, its width over the density and the row
  # count, and a first pass moves the targets apart by those shares and
  # back from the far end. Each cell then goes to the row that frees first
  # at its target, the nearest such row in height, and the row's cursor
  # moves on by the cell's width over the density. Where rounding still
  # leaves a cell without room, the density is raised.
  set along [expr {$y1 - $y0 > $x1 - $x0}]
  set ranked [lsort -real -index 1 [lmap inst $members {list $inst [lindex [dict get $targets $inst] $along]}]]
  set fence_x0 [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 1}]]
  set fence_x1 [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 2}]]
  set widest [tcl::mathfunc::max {*}[lmap entry $ranked {[[lindex $entry 0] getMaster] getWidth}]]
  set count [llength $ranked]
  for {set density $station_density} {$density <= 1.0} {set density [expr {$density + 0.1}]} {
    set positions {}
    set position $fence_x0
    foreach entry $ranked {
      set inst [lindex $entry 0]
      set target_x [lindex [dict get $targets $inst] 0]
      set position [expr {$along ? $target_x : max($position, $target_x)}]
      lappend positions $position
      set position [expr {$position + [[$inst getMaster] getWidth] / $density / [llength $lanes]}]
    }
    set limit [expr {$fence_x1 - 2.0 * $widest / $density}]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      set limit [expr {min([lindex $positions $index], $limit)}]
      lset positions $index $limit
      set limit [expr {$limit - [[[lindex $ranked $index 0] getMaster] getWidth] / $density / [llength $lanes]}]
    }

    set cursors [lmap lane $lanes {lindex $lane 1}]
    set placed 0
    foreach entry $ranked target_x $positions {
      set inst [lindex $entry 0]
      set target_y [lindex [dict get $targets $inst] 1]
      set width [[$inst getMaster] getWidth]
      set best {}
      set index -1
      foreach lane $lanes cursor $cursors {
        incr index
        lassign $lane lane_y lane_x0 lane_x1
        set x [expr {$lane_x0 + int(round(($target_x - $lane_x0) / $site)) * $site}]
        set x [expr {max(min($x, $lane_x1 - $width), $cursor)}]
        if {$x + $width > $lane_x1} {
          continue
        }
        set cost [list $x [expr {abs($lane_y - $target_y)}]]
        if {$best eq {} || [lindex $cost 0] < [lindex $best 0 0] ||
            ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
          set best [list $cost $index $x]
        }
      }
      if {$best eq {}} {
        break
      }
      lassign $best cost index x
      set lane [lindex $lanes $index]
      $inst setPlacementStatus PLACED
      $inst setOrient [lindex $lane 3]
      $inst setLocation $x [lindex $lane 0]
      $inst setPlacementStatus FIRM
      lset cursors $index [expr {$x + int(ceil($width / $density / $site)) * $site}]
      incr placed
    }
    if {$placed == $count} {
      puts [format "stations: %d cells spread at a density of %.1f in %s" $placed $density $box]
      return
    }
  }
  utl::error FLW 6 "station fence $box is full"
}

set block [ord::get_db_block]
set lifted {}
foreach region [$block getRegions] {
  set boundary [lindex [$region getBoundaries] 0]
  set box [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
  set groups {}
  foreach group [$region getGroups] {
    set members [$group getInsts]
    lappend groups [list [$group getName] $members]
    foreach inst $members {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    spread_in_channel $members $box
  }
  lappend lifted [list [$region getName] $box $groups [odb::dbBlockage_create $block {*}$box]]
  odb::dbRegion_destroy $region
}
set free_channels {}
foreach channel [channel_boxes $block] {
  set channel_box [microns_to_dbu [lindex $channel 0]]
  if {[lsearch -exact [lmap entry $lifted {lindex $entry 1}] $channel_box] < 0} {
    lappend free_channels $channel_box
  }
}

set free_blockages {}
foreach channel_box $free_channels {
  lappend free_blockages [odb::dbBlockage_create $block {*}$channel_box]
}

# GLOBAL PLACEMENT
remove_buffers
buffer_ports
# The timing-driven mode is left off. Its virtual repair runs on a spread
# placement and added over 10,000 buffers for long nets that do not exist
# after legalization, so repair waits for the legal placement.
global_placement -density $place_density -pad_left 1 -pad_right 1

# COLLECTOR SLOTS
# A slot register takes its engine's result and feeds the collector's output
# stage by the south edge. The placer strings the registers of a far engine's
# slot along that way, so that 64 of them spread over up to 213 x 193 um
# behind one clock gate, which it put at the engine's pins in the stacked
# channel. At global route their clock came 938.5 ps after the edge at FF
# with 880 ps of slew, and hold from E2's results into them missed by 583.6
# ps (run slot-clock-s19-1). A slot whose registers span more than
# slot_reach um goes, with its gate, into the band under the table beside
# the collector, 1% to 9% full there (same run); the legalizer spreads them
# from that point.
proc gather_collector_slots {} {
  global slot_reach core_margin south_strip_height table_instance
  set block [ord::get_db_block]
  set table [[$block findInst $table_instance] getBBox]
  set target_x [expr {[$table xMax] - [ord::microns_to_dbu 20.0]}]
  set target_y [expr {([$table yMin] + [ord::microns_to_dbu [expr {$core_margin + $south_strip_height}]]) / 2}]
  set site [ord::microns_to_dbu 0.054]
  set row [ord::microns_to_dbu 0.27]
  set gathered 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match u_collect*g_slot* [$gate getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    set xs [lmap inst $sinks {lindex [$inst getLocation] 0}]
    set ys [lmap inst $sinks {lindex [$inst getLocation] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= [ord::microns_to_dbu $slot_reach]} {
      continue
    }
    set index 0
    foreach inst [concat [list $gate] $sinks] {
      $inst setLocation [expr {$target_x + ($index % 16 - 8) * 20 * $site}] [expr {$target_y + ($index / 16 % 8 - 4) * 2 * $row}]
      incr index
    }
    puts [format "collector: %s and its %d registers, over %.1f um, gathered at (%.1f, %.1f)" [$gate getName] \
      [llength $sinks] [ord::dbu_to_microns $span] [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]
    incr gathered
  }
  puts "collector: $gathered slots gathered"
}
gather_collector_slots

# CHANNEL FENCES
# The placer leaves a few hundred cells over the partitions and in the free
# channels, where the legalizer would drop them into the nearest channel row.
# Every such cell other than a repeater is moved into the nearest strip,
# 4 um inside its edge, before legalization. A blockage over the channels
# during legalization stalled the legalizer instead.
foreach blockage $free_blockages {
  odb::dbBlockage_destroy $blockage
}
set evicted [llength [evict_from_channels $free_channels]]
puts "channels: $evicted cells moved out of the free channels and partitions"
foreach entry $lifted {
  lassign $entry name box groups blockage
  odb::dbBlockage_destroy $blockage
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach entry $groups {
    lassign $entry group_name members
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $members {
      $inst setPlacementStatus PLACED
      $group addInst $inst
    }
  }
}

# REPAIR AND LEGALIZE
# Repair puts buffers along the straight line between pins, often over a
# partition and far from any row, hence the wide displacement limit.
# The legalizer drops those over the table, E0 and E1 into the rows right
# under the south edge, which under E0 filled to 97% while the rows below
# stayed nearly empty. So each buffer whose nearest side is the south edge
# first goes straight down into the upper half of the strip, deeper the
# higher it stood.
proc spread_below_partitions {} {
  global core_margin macro_halo
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set standing {}
  foreach box $partitions {
    lassign $box x0 y0 x1 y1
    set beneath [lmap other $partitions {
      expr {[lindex $other 3] <= $y0 && [lindex $other 0] < $x1 && $x0 < [lindex $other 2]}
    }]
    if {1 ni $beneath} {
      lappend standing $box
    }
  }
  set floor [ord::microns_to_dbu $core_margin]
  set halo [ord::microns_to_dbu [lindex $macro_halo 1]]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $standing {
      lassign $box x0 y0 x1 y1
      set rise [expr {$y - $y0}]
      if {$x < $x0 || $x >= $x1 || $rise < 0 || $y >= $y1 || $rise > min($y1 - $y, $x - $x0, $x1 - $x)} {
        continue
      }
      set top [expr {$y0 - $halo - [[$inst getMaster] getHeight]}]
      set reach [expr {min($y1 - $y0, $x1 - $x0) / 2.0}]
      $inst setLocation $x [expr {$top - round($rise / $reach * ($top - $floor) / 2.0)}]
      incr moved
      break
    }
  }
  puts "repeaters: $moved moved from over the partitions into the strip"
}

# scan_en is a constant under the functional case analysis, and repair skips
# it unless the case is lifted. Unbuffered, its 2,689 loads give a slew of
# about 77 ns.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
spread_below_partitions
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 10
spread_below_partitions
detailed_placement -max_displacement {1000 400}
# The last repair_design pass removes the slew violations that the
# legalizer leaves on nets whose buffers it moved.
estimate_parasitics -placement
repair_design
spread_below_partitions
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
