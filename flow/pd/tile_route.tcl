source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/5_2_repair.odb
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers

# DETAILED ROUTE
# The router stops after twenty passes. Without a limit it stood between 219
# and 592 markers from its eleventh pass to its fiftieth, at up to five
# minutes a pass (run tile-route-8). TILE_DROUTE_END_ITER sets another last
# pass, for a trial through to the GDS and sign-off.
set route_end_iter 19
if {[info exists ::env(TILE_DROUTE_END_ITER)]} {
  set route_end_iter $::env(TILE_DROUTE_END_ITER)
}
set route_limit [list -droute_end_iter $route_end_iter]
# TILE_DRC_REPORT_STEP writes the markers every that many passes, to find
# where a route that does not converge is stuck.
if {[info exists ::env(TILE_DRC_REPORT_STEP)]} {
  lappend route_limit -drc_report_iter_step $::env(TILE_DRC_REPORT_STEP)
}
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1 {*}$route_limit
write_db $build_dir/5_route.odb

# ANTENNAS
check_antennas
