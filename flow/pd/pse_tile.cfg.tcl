# DESIGN
set design pse_tile
set table_instance u_table
set engine_instances {u_engine0 u_engine1 u_engine2 u_engine3}
set far_engines {u_engine1 u_engine3}

# INPUTS
set build_dir build/pse_tile
set netlist $build_dir/1_synth.v
set engine_lef build/pse_engine/pse_engine.lef
set table_lef build/pse_table/pse_table.lef
set engine_libs {SS build/pse_engine/pse_engine_SS.lib FF build/pse_engine/pse_engine_FF.lib}
set table_libs {SS build/pse_table/pse_table_SS.lib FF build/pse_table/pse_table_FF.lib}
set sdc_file flow/sdc/pse_tile.sdc
foreach {variable name} {TILE_NETLIST netlist ENGINE_LEF engine_lef TABLE_LEF table_lef TILE_SDC sdc_file TILE_BUILD_DIR build_dir} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

# FLOORPLAN
# Partition slots snap to 0.432 um in x and 2.16 um in y, the common
# multiples of the site, row and M4/M5 pitches. A copy mirrored about its
# vertical axis then has its M5 pins half a pitch off the top's tracks, and
# the floorplan moves it onto them.
set grid_x 0.432
set grid_y 2.16
set core_margin 2.16
# Side-by-side partitions take the widest channel under 12 um on grid_x.
# Stacked ones stay at 10.8 um, because the next step of grid_y is 12.96.
set channel_width 11.664
set channel_height 10.8
set south_strip_height 21.6
# The notch is a quarter of the box, within half a point.
set notch_share 0.25
set notch_share_tolerance 0.005
set west_strip_width 10.8
set macro_halo {1.08 0.54}
set engine_orients {R0 MX MY}
set tap_distance 25

# PINS
# edge, layer, share of the edge, ports in order
set pin_plan {
  south M5 {0.04 0.47} {s_axis_tdata* s_axis_tkeep*}
  south M5 {0.475 0.49} {s_axis_tlast s_axis_tvalid s_axis_tready}
  south M5 {0.495 0.505} {clk}
  south M5 {0.51 0.525} {m_result_ready m_result_valid}
  south M5 {0.53 0.65} {m_result_data*}
  west M4 {0.10 0.50} {rst_n s_axil_aclk s_axil_aresetn s_axil_*}
  west M4 {0.55 0.95} {scan_en scan_in* scan_out*}
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# POWER
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
# The stacked channel's M6 ground strap stands 1.48 um above the table's north pins. At an offset of 2.7 it lay
# 0.40 um above them, the grid stage removed 13 of its M5 to M6 vias there (PDN-0195), and the channel read
# 2.94% on VSS at the top's cells (runs ir-tile-11 and ir-grid-m6up).
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 3.78}
set m7_strap {width 0.544 spacing 0.128 pitch 21.6 offset 5.4}
set mesh_strap {width 1.6 spacing 18.4 pitch 40.0 offset 10.0}
set source_pitch 40.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# PLACEMENT
set scan_flops {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
set place_density 0.55
# The detailed route of the 0.6 spread failed in a 16 x 13 um knot of
# stations in the stacked channel (5,597 of its 10,510 markers). With the
# channel's rows restored, 0.45 keeps the same cells over the same length.
set station_density 0.45
# A collector slot whose registers the global placer spreads over more than
# this many um (half perimeter) is gathered beside the collector. The near
# engines' slots span about 33 um and the far ones' up to 406 um on the
# placed top (run slot-clock-s19-1), 291 to 335 um on the global placement
# (run tile-s19-1).
set slot_reach 100
# The two largest buffers are kept out of signal repair. repair_design put
# 178 BUFx16f on the packet bus in one 34 x 16 um square of the south strip,
# where the detailed route left 4,400 markers. Clock trees name their
# buffers and are not affected.
set repair_dont_use {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL}
# The partition views carry no slew limit on their pins, so repair gets the
# cells' own limit on every pin of the top. Without it the long nets from the
# scan ports to the engines kept a slew of 1.7 ns.
set max_slew 320
# The repairs after the tree and at global route aim this many percent under
# the slew limit. The routed slew of the long nets between the top's
# repeaters ran 1.1 to 2.6 times the global route's estimate, with detours
# of a third and more capacitance a micron ("Top routing, fifth pass"), and
# 32 to 108 pins were over the limit at SS once routed (runs signoff-tile-11
# and signoff-tile-14). The placement's repairs keep the plain limit: with
# the margin there they added 4,418 buffers instead of 3,055, and the global
# route had not removed its overflow after 26 extra passes (run
# tile-slew-1).
set repair_slew_margin 30
set corner SS

# CLOCK TREE
# The H-tree stage estimates its wires with the resistance and capacitance
# per micron that extraction found on the routed H-tree (tile-eco-8: 14.2 to
# 15.8 ohm and 0.084 to 0.124 fF a micron, vias included, on
# clk_htree_north_1, clk_htree_north_split and E1's leg). On M6's own figures
# (11.9 ohm, 0.176 fF) the long north branches read some 20 ps slower than
# they route: with the table's tap on the split, the taps spread by 27.3 ps
# at SS at global route (run tile-north-1), and by 19.7 ps on these figures
# (run tile-north-2).
set htree_wire_resistance 0.0150
set htree_wire_capacitance 0.100
# The leaf trees route on M4 to M7, mostly on M4 and M5, so the leaf tree
# stage estimates clock wires on M5. Balanced on the M6 estimate, four
# cfg_wdata port registers came 76.6 ps after the port registers' mean and
# 20 clock pins had 72.2 ps of slew at TT (run signoff-tile-12); on M5 the
# port skew had passed and 4 pins had 67.8 ps (run signoff-tile-9).
set leaf_estimate_layer M5
set htree_buffer BUFx16f_ASAP7_75t_L
# Branch buffers are placed on a 2 um grid of sites at least 1 um inside the
# top's rows, and the first buffers of the branches stand 2 um apart above
# the root. A branch's wire on each layer may differ from the longest
# branch's by the tolerance, where that evens its three nets. Without it the
# table's and E2's nets came out at 50 to 170 um (run topclk-1).
set htree_site_step 2.0
set htree_site_clearance 1.0
set htree_wire_tolerance 10.0
# The tree builder's clock net repair buffered a 168 um branch net and left
# the 137 um ones (run topclk-3). The branches to E3 and the table climb the
# channel beside E0, which ends 24 um under the raised table's top, and need
# a stage of 139 um to reach the channel north of the table (run
# tile-htree-notch-1).
set htree_max_stage 140.0
set htree_start_pitch 2.0
set htree_start_rise 2.0
# Delay of a branch for each micron of wire added, at SS, as a first guess for
# the tap balance, which then measures it. Taps closer than the step to the
# latest are left.
set htree_wire_delay 0.3
set htree_balance_step 1.5
set tap_spread_target 20
set htree_trim_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L} ;# strongest first
set leaf_buffer BUFx12_ASAP7_75t_L
set leaf_reach 50
set leaf_pad_buffer BUFx4_ASAP7_75t_L
set leaf_fine_buffer BUFx2_ASAP7_75t_L ;# about 8 ps faster than a BUFx4 pad at SS
set leaf_pad_delay 25
# The top's registers are aimed this many ps off the partitions' flop mean at
# SS. At global route the taps read 14 ps earlier than the H-tree estimate and
# the leaves 13 to 33 ps later than the M5 estimate (north 10 ps earlier), so
# the top's registers stood about 40 ps after the partitions' flop mean and
# 45 to 67 ps after the engines' flops, and hold from the partitions into
# them failed at 341 endpoints at FF before repair (runs leaf-arrivals-s19-1 and hold-shift-s19-1 on the
# global route of tile-s18-1). Paths from the top's registers into the
# partitions kept at least 97.7 ps of hold at FF there.
set leaf_target_offset -40.0

# REPAIR AFTER THE TREE
set setup_margin 5
set hold_margin 10
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set port_buffer_cell BUFx4_ASAP7_75t_L

# ROUTE
set htree_wire_width 0.16
set htree_wire_spacing 0.072
# The H-tree is routed alone on these layers, and its routes then replace the
# ones that the full route gave it. On M4 to M7 the router had put it on M4
# and M5 (375.5 and 291.6 um, run tile-route-14).
set htree_routing_layers M6-M7
# The router gives this range to every clock net that drives no register,
# which takes in the inner nets of the leaf trees. With clock nets on M2 and
# M3 (two to three times the resistance per micron of M4 and M5) the leaf
# trees spread at global route and hold repair added 2,254 delay cells, and on
# M4 to M7 it added 973. On M6 and M7 the inner nets of the north leaf tree
# crowded the few M6 tracks between the straps in the channel under E2 and E3,
# and the global route had not converged after 50 passes (run
# tile-groute-htree-1).
set clock_routing_layers M4-M7
if {[info exists ::env(TILE_CLOCK_LAYERS)]} {
  set clock_routing_layers $::env(TILE_CLOCK_LAYERS)
}
# Share of each layer's tracks that global routing holds back, M2 to M7.
# TILE_ROUTING_ADJUSTMENTS replaces the list in a trial at global route.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.05 M7 0.05}
if {[info exists ::env(TILE_ROUTING_ADJUSTMENTS)]} {
  set routing_adjustments $::env(TILE_ROUTING_ADJUSTMENTS)
}
set congestion_iterations 50

# ECO ROUND
# Drivers over 90% of the libraries' 320 ps slew limit grow up to four times
# their area, and a grown cell may move 10 um at most.
set tile_eco_slew_limit 320
set tile_eco_slew_margin 10
set tile_eco_sizing_growth 4
set tile_eco_max_move 10
