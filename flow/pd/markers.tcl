source flow/pd/setup.tcl

# MARKERS LEFT BY THE ECO ROUND
# The ECO round's router stops after its passes and can leave a few markers where a net meets an SRAM pin: the
# table's second round ended with six M4 shorts on three nets (run table-s16-2). Each ran on M5 over an SRAM a
# few tracks inside its pin edge, where the channel's M5 tracks beside the pins were taken, and dropped a via to
# M4 there, whose wire crossed the macro's M4 obstruction and its VDD strap to reach the channel. The global
# router counts M5 over the whole gcell at the macro's edge, so its guides allow that via. Here the nets of the
# round's markers are routed again, globally and then in detail, around the wires already in place. With no
# marker the database passes through unchanged. The result is 5_3_markers.odb, which a finish stage reads with
# FINISH_STAGE_<level> = 5_3_markers.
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

if {![info exists markers_sram_edge_band]} {
  set markers_sram_edge_band 3.0
}
source flow/pd/sram_access.tcl
# M5 obstructions over a band of the given width inside every SRAM's pin edge.
proc sram_edge_bands {width} {
  set block [ord::get_db_block]
  set band [expr {round($width * [$block getDbUnitsPerMicron])}]
  set m5 [[ord::get_db_tech] findLayer M5]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    # The pin edge is the master's west edge if a signal pin touches it, and MY and R180 turn it east.
    set west 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach pin_box [$mpin getGeometry] {
            if {[$pin_box xMin] <= 0} {
              set west 1
            }
          }
        }
      }
    }
    if {$west == ([$inst getOrient] in {R0 MX})} {
      set xlo [$box xMin]
      set xhi [expr {[$box xMin] + $band}]
    } else {
      set xlo [expr {[$box xMax] - $band}]
      set xhi [$box xMax]
    }
    lappend bands [odb::dbObstruction_create $block $m5 $xlo [$box yMin] $xhi [$box yMax]]
  }
  puts "markers: [llength $bands] M5 bands of $width um inside the SRAM pin edges"
  return $bands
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

puts "markers: $markers markers of the ECO round, [dict size $nets] nets to route again"

if {[dict size $nets] > 0} {
  # NEW GUIDES AWAY FROM THE SRAM PIN EDGES
  # Each marked net loses its wires and guides. The global router then routes the nets that have no wire, with the
  # wires in place as blockages, and with M5 obstructed over a band of markers_sram_edge_band um inside each
  # SRAM's pin edge, so that the new guides come down to M4 outside the macro. The band is taken out again before
  # the detailed route, since other nets' wires lie in it.
  dict for {name net} $nets {
    puts "markers: $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set bands [sram_edge_bands $markers_sram_edge_band]
  global_route -allow_congestion -congestion_report_file $build_dir/5_3_markers_congestion.rpt
  sram_access_clear $bands
  check_shadow_guides
  dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} {
      error "markers: no guide for $name after the global route"
    }
  }
  # The detailed router keeps to the level's own layers, as in the route stage.
  set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}
  set keepouts [sram_access_keepouts]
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
