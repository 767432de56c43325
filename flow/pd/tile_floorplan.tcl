source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
set_thread_count $::env(THREADS)

# PIN QUERIES
proc table_pin_centroid {table index} {
  set widths {rsp_data 256 rsp_valid 1 req_valid 1 req_group 10}
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$table getITerms] {
    if {![regexp {^(\w+)\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus bit]} {
      continue
    }
    if {![dict exists $widths $bus] || $bit / [dict get $widths $bus] != $index} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 2 "table [$table getName] has no lookup pins of engine $index"
  }
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
    [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

proc engine_pin_cost {engine lookup_target strip_target} {
  set cost 0.0
  foreach iterm [$engine getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set target [expr {[string match lkp_* $name] ? $lookup_target : $strip_target}]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set cost [expr {$cost + abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
  }
  return $cost
}

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $engine_lef
read_lef $table_lef
read_tile_liberty $corner
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# PARTITION SLOTS
set engine_master [$db findMaster pse_engine]
set table_master [$db findMaster pse_table]
set engine_w [ord::dbu_to_microns [$engine_master getWidth]]
set engine_h [ord::dbu_to_microns [$engine_master getHeight]]
set table_w [ord::dbu_to_microns [$table_master getWidth]]
set table_h [ord::dbu_to_microns [$table_master getHeight]]

set core_x0 $core_margin
set core_y0 $core_margin
set strip_y [snap [expr {$core_y0 + $south_strip_height}] $grid_y]
set table_x [snap [expr {$core_x0 + $west_strip_width}] $grid_x]
set east_x [snap [expr {$table_x + $table_w + $channel_width}] $grid_x]
set east1_x [snap [expr {$east_x + $engine_w + $channel_width}] $grid_x]
set north1_x [snap [expr {$table_x + $engine_w + $channel_width}] $grid_x]

# OUTLINE
# The core ends flush with the outer partitions, so that no row sliver is
# left beside them. The die is the core grown by core_margin on every side.
# E0 and E1 stand on the south strip with the notch straight over them. The
# table and the engines over it rise by the least step of grid_y that makes
# the notch its share of the box, which deepens the strip under the table.
set east_y $strip_y
set core_x1 [expr {$east1_x + $engine_w}]
set core_notch_x [expr {max($table_x + $table_w, $north1_x + $engine_w)}]
set core_notch_y [expr {$east_y + $engine_h}]
set die_x1 [expr {$core_x1 + $core_margin}]
set notch_x [expr {$core_notch_x + $core_margin}]
set notch_y [expr {$core_notch_y + $core_margin}]

set lift 0.0
while {1} {
  set table_y [expr {$strip_y + $lift}]
  set north_y [snap [expr {$table_y + $table_h + $channel_height}] $grid_y]
  set core_y1 [expr {$north_y + $engine_h}]
  set die_y1 [expr {$core_y1 + $core_margin}]
  set notch_share_built [expr {($die_x1 - $notch_x) * ($die_y1 - $notch_y) / ($die_x1 * $die_y1)}]
  if {$notch_share_built >= $notch_share} {
    break
  }
  set lift [expr {$lift + $grid_y}]
  if {$lift > $die_x1} {
    utl::error FLW 7 "no height of the box gives the notch [expr {100 * $notch_share}]% of it"
  }
}
if {$notch_share_built > $notch_share + $notch_share_tolerance} {
  utl::error FLW 6 [format "the notch takes %.2f%% of the box, over the %.1f%% allowed" \
    [expr {100 * $notch_share_built}] [expr {100 * ($notch_share + $notch_share_tolerance)}]]
}

dict set slot u_table [list $table_x $table_y]
dict set slot u_engine0 [list $east_x $east_y]
dict set slot u_engine1 [list $east1_x $east_y]
dict set slot u_engine2 [list $table_x $north_y]
dict set slot u_engine3 [list $north1_x $north_y]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 0 $die_x1 $notch_y $notch_x $notch_y $notch_x $die_y1 0 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y \
                $core_notch_x $core_notch_y $core_notch_x $core_y1 $core_x0 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: box %.2f x %.2f um, notch %.2f x %.2f um at (%.2f, %.2f), %.2f%% of the box, table %.2f um up" \
  $die_x1 $die_y1 [expr {$die_x1 - $notch_x}] [expr {$die_y1 - $notch_y}] $notch_x $notch_y \
  [expr {100 * $notch_share_built}] $lift]

# TABLE
proc place_partition {inst location orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation {*}[microns_to_dbu $location]
  $inst setPlacementStatus FIRM
}

set table [$block findInst $table_instance]
place_partition $table [dict get $slot u_table] R0

# ENGINES
# Each copy takes the mirror image that brings its lookup pins nearest to the
# table pins of its own index and its other pins nearest to the south strip.
foreach name $engine_instances {
  set engine [$block findInst $name]
  set index [string index $name end]
  set lookup_target [table_pin_centroid $table $index]
  set location [dict get $slot $name]
  set strip_target [list [expr {[lindex $location 0] + $engine_w / 2}] $core_y0]
  set best {}
  foreach orient $engine_orients {
    place_partition $engine $location $orient
    set cost [engine_pin_cost $engine $lookup_target $strip_target]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $orient $cost]
    }
  }
  place_partition $engine $location [lindex $best 0]
  puts [format "%s at (%.3f, %.3f) %s, pin distance %.0f um" $name {*}$location {*}$best]
}

# TRACK ALIGNMENT
# The slots put each partition's own routing grid on the top's, but a copy
# mirrored about its vertical axis has its M5 pins half a pitch (24 nm) off
# the top's tracks, since those tracks stand a quarter pitch from the origin.
# The router then reached the off-track pins of E0 and E1 from M6 over the
# partition and left its shorts there. Each partition moves west and south by
# the least offset that puts all of its signal pins on the top's tracks of
# their layers.
proc track_offset {block layer coordinate} {
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  return [expr {($coordinate - $origin) % $pitch}]
}

proc align_pins_to_tracks {inst} {
  set block [ord::get_db_block]
  set shift [dict create VERTICAL {} HORIZONTAL {}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set direction [$layer getDirection]
    set box [$iterm getBBox]
    set center [expr {$direction eq "VERTICAL" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    dict lappend shift $direction [track_offset $block $layer $center]
  }
  set moves {}
  foreach direction {VERTICAL HORIZONTAL} {
    set offsets [lsort -unique -integer [dict get $shift $direction]]
    if {[llength $offsets] > 1} {
      utl::error FLW 5 "[$inst getName]: [string tolower $direction] pins stand at [llength $offsets] offsets from the top's tracks ($offsets)"
    }
    lappend moves [expr {[llength $offsets] ? [lindex $offsets 0] : 0}]
  }
  lassign [$inst getLocation] x y
  lassign $moves dx dy
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $dx}] [expr {$y - $dy}]
  $inst setPlacementStatus FIRM
  puts [format "%s moved %.3f um west and %.3f um south onto the top's tracks" [$inst getName] \
    [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
}

foreach name [concat $table_instance $engine_instances] {
  align_pins_to_tracks [$block findInst $name]
}

# NOTCH KEEP-OUT
set notch_box [list $notch_x $notch_y $die_x1 $die_y1]
set placement_blockage [odb::dbBlockage_create $block {*}[microns_to_dbu $notch_box]]
foreach layer [routing_layers] {
  odb::dbObstruction_create $block $layer {*}[microns_to_dbu $notch_box]
}

# ROWS AND TAPS
# tapcell cuts the rows again with its own halo, 2 um by default, which
# rounded to 2.16 um at each partition edge and left the stacked channel
# with 24 of its 36 rows. It gets the same halo as cut_rows.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# STATIONS
# A far engine's stations are the flops wired to its pins, directly or
# through one inverter or buffer, with those inverters and buffers. They are
# found from the engine side, because synthesis names the station flops after
# the nets that they drive. Each set is fenced in the channel or strip band
# beside its engine that lies nearest to the engine's signal pins. The clock,
# reset and scan enable are skipped by their fanout.
proc engine_stations {engine} {
  set found {}
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend found $inst
      } elseif {[regexp {^(INV|BUF)} $master]} {
        lappend found $inst
        foreach term [$inst getITerms] {
          set far [$term getNet]
          if {$far eq "NULL" || $far eq $net || [llength [$far getITerms]] > 16} {
            continue
          }
          foreach next [$far getITerms] {
            if {[regexp {^(DFF|SDF)} [[[$next getInst] getMaster] getName]]} {
              lappend found [$next getInst]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc box_distance {box point} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

proc pin_centroid {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
    [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

# An engine on the south strip has its pins on the edge that faces the strip,
# and its stations trade mostly with the strip's logic. Fenced in a channel,
# all of those nets had to pass the channel's mouth.
set channels [channel_boxes $block]
foreach name $engine_instances {
  set engine_box [inst_box [$block findInst $name]]
  if {abs([lindex $engine_box 1] - $east_y) < 0.01} {
    lassign $engine_box x0 y0 x1 y1
    lappend channels [list [list $x0 [expr {max($core_y0, $y0 - $south_strip_height)}] $x1 $y0] $name south_strip]
  }
}

foreach name $far_engines {
  set engine [$block findInst $name]
  set members [engine_stations $engine]
  if {[llength $members] == 0} {
    utl::error FLW 1 "no station found at the pins of $name"
  }
  set centroid [pin_centroid $engine]
  set best {}
  foreach channel $channels {
    lassign $channel box first second
    if {$name in [list $first $second] &&
        ($best eq {} || [box_distance $box $centroid] < [box_distance [lindex $best 0] $centroid])} {
      set best $channel
    }
  }
  dict lappend fenced $best {*}$members
  puts [format "stations: %d cells of %s go between %s and %s" [llength $members] $name {*}[lrange $best 1 2]]
}

dict for {channel members} $fenced {
  lassign $channel box first second
  set region [odb::dbRegion_create $block fence_${first}_$second]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[microns_to_dbu $box]
  set group [odb::dbGroup_create $region stations_${first}_$second]
  foreach inst $members {
    $group addInst $inst
  }
}

# PINS
# The pin placer stops on constraints over a polygon die, so the pins are
# laid out here: in bus and bit order, spread evenly over a share of the edge
# and snapped to the layer's tracks.
proc place_edge_pins {edge layer span patterns} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer]
  set die [$block getDieArea]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [llength [$bterm getBPins]] == 0 && $bterm ni $names} {
        lappend matched [list [regsub {\[\d+\]$} [$bterm getName] {}] [bit_index [$bterm getName]] $bterm]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  set length [expr {$edge eq "south" ? [$die dx] : [$die dy]}]
  set start [expr {round([lindex $span 0] * $length)}]
  set stop [expr {round([lindex $span 1] * $length)}]
  set pitch [$layer getPitch]
  set step [expr {max(2 * $pitch, ($stop - $start) / max(1, [llength $names]))}]
  set width [$layer getWidth]
  set depth [expr {max(4 * $width, [$layer getArea] * 1e6 / $width)}]
  set position [expr {$start + $step / 2}]
  foreach bterm $names {
    set track [expr {round(($position - $pitch / 4) / double($pitch)) * $pitch + $pitch / 4}]
    set pin [odb::dbBPin_create $bterm]
    if {$edge eq "south"} {
      odb::dbBox_create $pin $layer [expr {$track - $width / 2}] 0 [expr {$track + $width / 2}] $depth
    } else {
      odb::dbBox_create $pin $layer 0 [expr {$track - $width / 2}] $depth [expr {$track + $width / 2}]
    }
    $pin setPlacementStatus FIRM
    set position [expr {$position + $step}]
  }
  return [llength $names]
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

foreach {edge layer span patterns} $pin_plan {
  set count [place_edge_pins $edge $layer $span $patterns]
  puts "pins: $count on the $edge edge ($layer) for $patterns"
}
set unplaced [port_names *]
foreach name $unplaced {
  if {[llength [[$block findBTerm $name] getBPins]] == 0} {
    utl::error FLW 3 "port $name is in no group of the pin plan"
  }
}

write_db $build_dir/2_floorplan.odb
