source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/4_cts.odb
read_tile_corners
read_repair_constraints
htree_wide_rule

# H-TREE ALONE
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $htree_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_nets_to_route [htree_net_names]
global_route -congestion_iterations $congestion_iterations -allow_congestion
puts "htree guides: [htree_guide_lengths]"
write_global_route_segments $build_dir/5_1_htree.segments
