source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/4_cts.odb
read_tile_corners

read_repair_constraints
set block [ord::get_db_block]

# H-TREE WIRES
# The router gives one layer range to every clock net that drives no
# register, so the H-tree is routed alone in a session of its own, and its
# routes replace the ones that the full route gives it.
htree_wide_rule
exec openroad -no_init -no_splash -exit flow/pd/tile_htree_route.tcl > $build_dir/logs/5_1_htree_route.log 2>@ stderr

# GLOBAL ROUTE
# M6 is the only horizontal layer over the partitions, and its straps leave
# three tracks in the gcells that they cross, so M6 and M7 keep most of their
# capacity. A route that still overflows is written with its congestion
# report and judged before the detailed route.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $build_dir/5_1_groute_congestion.rpt

# H-TREE ROUTES
# Each segment of a route becomes a guide one global-routing cell wide, and a
# via a guide on its lower layer that names the upper one, as the router's
# own guides do.
proc read_segments {path} {
  set routes {}
  set channel [open $path]
  set net {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line in {( )} || $line eq ""} {
      continue
    }
    if {[llength $line] == 1} {
      set net $line
      dict set routes $net {}
    } else {
      dict lappend routes $net $line
    }
  }
  close $channel
  return $routes
}

set tech [ord::get_db_tech]
set routes [read_segments $build_dir/5_1_htree.segments]
foreach name [htree_net_names] {
  if {![dict exists $routes $name] || [llength [dict get $routes $name]] == 0} {
    error "htree: no route for $name in 5_1_htree.segments"
  }
}
set gcell 1e9
foreach name [dict keys $routes] {
  foreach guide [[$block findNet $name] getGuides] {
    set gcell [expr {min($gcell, [[$guide getBox] dx], [[$guide getBox] dy])}]
  }
}
set half [expr {$gcell / 2}]
dict for {name segments} $routes {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach segment $segments {
    lassign $segment x1 y1 layer1 x2 y2 layer2
    set lower [$tech findLayer $layer1]
    set upper [$tech findLayer $layer2]
    if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
      lassign [list $upper $lower] lower upper
    }
    set box [odb::new_Rect [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
      [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    odb::dbGuide_create $net $lower $upper $box 0
  }
}
read_global_route_segments $build_dir/5_1_htree.segments
puts "htree guides: [htree_guide_lengths]"

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
write_db $build_dir/5_1_groute.odb
