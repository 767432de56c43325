source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
source flow/pd/htree_keepout.tcl
set_thread_count $::env(THREADS)

# MARKERS LEFT BY THE ECO ROUND
# The ECO round's router stops after ten passes, and can leave a marker on a
# net that it routed again: a short between a lookup return and E0's H-tree
# leg on M6 stayed through its last seven passes (run tile-north-5), and came
# back when the lookup return alone was routed again. Here every net of the
# round's own markers loses its wires, an H-tree net too, and they are routed
# again around the wires already in place, the H-tree's on their own layers
# and wide rule. With no marker the database passes through unchanged. The
# result is 5_3_markers.odb, which the finish stage reads.
read_db $build_dir/5_2_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $htree_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report $build_dir/5_2_eco_drc.rpt
if {![file exists $report]} {
  error "tile markers: no $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set markers [regexp -all {violation type} $text]
set nets {}
foreach {match name} [regexp -all -inline -- {net:(\S+)} $text] {
  # The report escapes brackets as the database names do, and some names carry no escape.
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "tile markers: no net $name in the database"
  }
  if {[$net isSpecial] || [dict exists $nets $name]} {
    continue
  }
  dict set nets $name $net
}
puts "tile markers: $markers markers of the ECO round, [dict size $nets] nets to route again"

if {[dict size $nets] > 0} {
  global_route -start_incremental
  dict for {name net} $nets {
    puts "tile markers: $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_3_markers_congestion.rpt
  # The keep-outs beside the H-tree's wide wires stand for the route only.
  set strips [htree_keepouts htree {M6 M7} [expr {round($htree_wire_spacing * [$block getDbUnitsPerMicron])}]]
  tee -file $build_dir/logs/5_3_markers_route.log \
    [list detailed_route -output_drc $build_dir/5_3_markers_drc.rpt -verbose 1 -droute_end_iter 9]
  htree_keepouts_remove $strips
  set channel [open $build_dir/5_3_markers_drc.rpt]
  puts "tile markers: [regexp -all {violation type} [read $channel]] markers after the route"
  close $channel
} else {
  file copy -force $report $build_dir/5_3_markers_drc.rpt
}
write_db $build_dir/5_3_markers.odb
