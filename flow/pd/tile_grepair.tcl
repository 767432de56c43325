source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/5_1_groute.odb
read_tile_corners

read_repair_constraints
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $clock_routing_layers
estimate_parasitics -global_routing

# TAPS ON THE GLOBAL ROUTE
# The branches of the H-tree match in cells and wire, so their buffers are
# not trimmed here. A trim that resized one buffer a branch brought the taps
# within 10 ps at SS and FF on the global route, but the branches then
# differed in cells, and the routed taps spread by 26.3 ps at FF (runs
# tile-keepout-2 and check-targets-tile-9).
report_taps route

# REPAIR AT GLOBAL ROUTE
# The routes are read from the database, so the repairs time every net on its
# global route and estimate the nets that they change. In the session that
# routed, each repair move routed its nets again through the whole overflow
# loop, and hold repair had not passed its first row after ten minutes. The
# changed nets are routed once a round, and the next round reads them. A
# third round stopped the incremental router with GRT-0228 (an edge usage of
# 65535), so there are two.
set repair_rounds 2
for {set round 1} {$round <= $repair_rounds} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    # repair_design legalizes its buffers with the placer's default reach (500
    # sites, 100 rows). Buffers that it puts on long wires over the table or
    # in a channel can lie farther from a free row, and it stopped on 13 of
    # them (DPL-0036, run tile-s17-1). Its buffers then stay where it put
    # them, and the legalization of the round below, with the stage's reach,
    # places them.
    if {[catch {repair_design -slew_margin $repair_slew_margin} message]} {
      if {![string match *DPL-0036* $message]} {
        error $message
      }
      puts "repair_design: $message, its buffers are legalized with the round"
    }
  }
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -max_passes 10
  # The delay cells that the platform bars are freed for hold repair alone.
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
  join_fences
  detailed_placement -max_displacement {1000 400}
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_2_repair_congestion.rpt
  estimate_parasitics -global_routing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "repair round %d: worst setup %.1f ps, worst hold %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
}
check_placement -verbose

# H-TREE ROUTES
# The incremental route takes again every net whose cells the repair
# changed, with the leaf trees' layer range, and the root net and E1's leg
# came out on M4 and M5 (run tile-eco-7). The H-tree session's routes
# replace them wherever they still reach every pin. Legalization moves the
# leaf pads on the root net, so some routes may miss a pin, and those nets
# keep the route that they have (19 of 22 restored, run
# tile-grepair-htree-1).
restore_htree_routes $build_dir/5_1_htree.segments 0
puts [htree_branch_lengths]
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so both are expected to
# find nothing.
repair_antennas
check_antennas

# REPORTS
report_taps repaired
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build_dir/5_2_repair.odb
