source flow/pd/setup.tcl

# MARKERS LEFT BY THE ECO ROUND
# The ECO round's router stops after its passes and can leave a few markers where a net meets an SRAM pin: the
# table's second round ended with six M4 shorts on three nets, two of them read_data pins of the SRAMs against
# the macro's own VDD strap (run table-s16-1). Here every net of the round's markers loses its wires, and the
# nets are routed again around the wires already in place, with the same M5 keep-outs over the SRAM pin columns
# as every route session. With no marker the database passes through unchanged. The result is 5_3_markers.odb,
# which a finish stage reads with FINISH_STAGE_<level> = 5_3_markers; none does yet. On the table this form left
# 19 markers and then stopped on a Tcl error after the route ('Ambiguous command name "b"'), not traced, without
# writing its database (run table-markers-4).
if {![info exists eco_route_end_iter]} {
  set eco_route_end_iter 64
}
read_db $build_dir/5_2_eco.odb
set block [ord::get_db_block]
global_routing_layers

set report $build_dir/5_2_eco_drc.rpt
if {![file exists $report]} {
  error "markers: no $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set markers [regexp -all {violation type} $text]

# V4 OVER THE SRAMS
# The table's markers stayed through a markers stage with the route sessions' keep-outs alone: each of the three
# nets ran on an M5 track 0.2 um inside an SRAM's pin edge, over the macro, and dropped a via to M4 there, whose
# pad crossed the macro's M4 obstruction and its supply strap (run table-markers-1). M5 obstructions over the
# seven tracks along the pin edge only moved the runs and their vias deeper into the macros, 12 markers on six
# nets (run table-markers-2). No wire of a level may use V4 over an SRAM, whose obstruction covers M1 to M4, so
# with markers_sram_cut_keepout set this stage lays a V4 obstruction over every SRAM for its route.
if {![info exists markers_sram_cut_keepout]} {
  set markers_sram_cut_keepout 0
}
proc sram_cut_keepouts {} {
  set block [ord::get_db_block]
  set cut [[ord::get_db_tech] findLayer V4]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [odb::dbObstruction_create $block $cut [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "markers: [llength $keepouts] V4 obstructions over the SRAMs"
  return $keepouts
}
set nets {}
foreach {match name} [regexp -all -inline -- {net:(\S+)} $text] {
  # The report escapes brackets as the database names do, and some names carry no escape.
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "markers: no net $name in the database"
  }
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
    continue
  }
  dict set nets [$net getName] $net
}

# NEIGHBOURS OF THE RUNS OVER THE SRAMS
# With the V4 obstruction the router still dropped the same three vias into it, on the same routes (run
# table-markers-3): beside an SRAM's pin edge the channel's tracks are taken by the nets that leave the pins, and
# the run over the macro was the only way that the router found. With markers_neighbour_reach set, every net with
# a wire on M3 to M5 within that reach of a marked net's M5 run over an SRAM, along the run's length, is routed
# again with it, so that the router can share the channel's tracks out anew.
if {![info exists markers_neighbour_reach]} {
  set markers_neighbour_reach 0
}
proc wire_shapes {net layers} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $layers} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}
set reach [expr {round($markers_neighbour_reach * [$block getDbUnitsPerMicron])}]
set runs {}
if {$reach > 0} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {name net} $nets {
    foreach shape [wire_shapes $net M5] {
      foreach sram $srams {
        if {[overlaps $shape $sram]} {
          lassign $shape x0 y0 x1 y1
          lappend runs [list [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1]
        }
      }
    }
  }
  set marked [dict size $nets]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    foreach shape [wire_shapes $net {M3 M4 M5}] {
      if {[lsearch -exact [lmap run $runs {overlaps $shape $run}] 1] >= 0} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  puts "markers: [llength $runs] M5 runs over SRAMs, [expr {[dict size $nets] - $marked}] neighbours within\
    $markers_neighbour_reach um"
}
puts "markers: $markers markers of the ECO round, [dict size $nets] nets to route again"

if {[dict size $nets] > 0} {
  global_route -start_incremental
  dict for {name net} $nets {
    puts "markers: $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_3_markers_congestion.rpt
  check_shadow_guides
  # The detailed router keeps to the level's own layers, as in the route stage.
  set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}
  source flow/pd/sram_access.tcl
  set keepouts [sram_access_keepouts]
  if {$markers_sram_cut_keepout} {
    set keepouts [concat $keepouts [sram_cut_keepouts]]
  }
  detailed_route -output_drc $build_dir/5_3_markers_drc.rpt -verbose 1 -droute_end_iter $eco_route_end_iter
  sram_access_clear $keepouts
  set channel [open $build_dir/5_3_markers_drc.rpt]
  puts "markers: [regexp -all {violation type} [read $channel]] markers after the route"
  close $channel
} else {
  file copy -force $report $build_dir/5_3_markers_drc.rpt
  puts "markers: 0 markers after the route"
}
write_db $build_dir/5_3_markers.odb
