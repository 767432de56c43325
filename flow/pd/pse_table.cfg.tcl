# DESIGN
set design pse_table
set sram_master fakeram_256x128

# FLOORPLAN
set grid_x 0.432
set grid_y 2.16
set core_margin 1.08
# The height is set by the horizontal routing in the logic below the SRAMs. Ordered by bit slice, only the returns
# of engines on the far side cross the middle, and 0.48 with a 10.8 um north strip makes the logic region 41.3 um
# tall. Its global route had no overflow. At 0.50 with an 8.64 um strip (37.0 um) the router left 8 overflowed
# edges only after detours that took the flops' clock 27 ps later on average and spread it over 73 ps at SS, and
# the returns missed by 177 ps (runs table-slices-1 and table-slices-2, and the trials of table-slice-50n).
set target_utilization 0.48
set repair_allowance 0.17
set tap_distance 25
set macro_halo 1.08
# The tap halo leaves one row segment 1.7 um wide in the middle of each pin channel, which takes mostly buffers on
# the long nets. With a halo of 9.2 um and no rows there, the global route overflowed by 116 instead of none.
set row_halo_x 8.2

# MACROS
# The macros that hold bits [127:0] of the four banks stand in the west half of the row and those that hold bits
# [255:128] in the east half, two banks to a pin channel. Return bit i of every engine depends only on bit i of
# every bank, so each half makes its own half of every return. Ordered by bank, some 1,280 nets crossed the middle
# of the logic and the outline needed 0.40 (run pd-table-groute). The pairs face each other, their west macro
# mirrored, and stand back to back below a routing strip on the north edge.
set sram_layout north_slices
# Each channel carries the 406 nets of its two macros down to the logic (the two share their write data), and 18 um
# gives about 620 vertical tracks on M3 and M5 after the straps and the derating. At 16 um the mouths overflowed.
set pin_channel 18.0
# The strip has no rows. It carries the E2 and E3 returns from wherever they leave the SRAM row to their pins.
set north_strip 10.8

# PINS
# E0 and E1 face the east edge, below the SRAM row, because the macros block M4 above it. E2 and E3 face the
# north edge, where each half of an engine's returns stands over the nearest block of SRAMs that hold its bits.
# Their wires then run straight down on M5 over the SRAMs and leave the pin channels to the SRAM nets.
set engine_edges {0 right 1 right 2 top 3 top}
set engine_pins build/pse_engine/2_3_pins.odb
set engine_channel 10.8
set south_pins {rst cfg_* scan_*}
# The SRAM clock pins are at the north ends of the pin channels. From clk on the south edge, the west channel's
# pins stood some 260 um of wire away and led the flops by 9.4 ps at FF against at least 45 ps, and the flops had
# five delay buffers on their path to match the engine (run table-channel-2). From the north edge over a middle
# channel, the farthest SRAM clock pin is about 120 um away, and the flops' tree takes the long way down.
set clock_pin north_channel
set pin_min_tracks 1
set hor_pin_layer M4
set ver_pin_layer M5

# POWER
# Both levels share one grid, 122 M5 tracks a pitch. The M3 pairs sit midway between the M5 pairs, where no M2 to
# M5 via stack passes.
set rail_width 0.018
set rail_pitch 0.54
set m3_strap {width 0.09 spacing 0.09 pitch 11.712 offset 4.104}
set m5_strap {width 0.12 spacing 0.072 pitch 5.856 offset 1.176}
# M4 straps across the pin channels, at least 0.6 um from the nearest SRAM pin (see the grid script).
# head_ground adds a ground strap above the top pin row, under the clock buffers at the channels' heads.
set channel_straps {width 0.216 clearance 0.6 head_ground 1}

# PLACEMENT
set place_density 0.35
set max_routing_layer M5
set min_routing_layer M2
# The E2 and E3 returns cross the SRAM row on M5, which the global router keeps open only with a layer above it.
set route_shadow_layer M6
# With M5 open over the SRAMs, the global route left 8 overflowed M4 edges in three gcells at the SRAM pins on the
# channel sides, where the write data that two banks share crosses each channel (run table-slices-1).
set route_allow_congestion 1

# CLOCK TREE
# Two buffers beside the clk pin drive the flops' tree and one delay chain to the head of each pin channel, where
# a tap drives the channel's two SRAM clock pins. Each chain is as long as brings its pins nearest 65 ps ahead of
# the flop mean at FF, which leaves 20 ps over the 45 ps lead for the route.
set sram_taps north
set sram_head_buffer BUFx16f_ASAP7_75t_L
set sram_port_buffer BUFx16f_ASAP7_75t_L
set sram_delay_buffer BUFx4_ASAP7_75t_L
set sram_lead_ff 65
# The engine's mean flop arrival fell from 359.8 ps at its tree stage to 344.0 ps on its extracted route (run
# eco-engine-6). With the north taps the table's rose 20.6 ps from its tree stage to its route (table-eco-vt-2,
# 376.4 ps against the engine's 344.0 ps), so it aims 36 ps below the engine's tree-stage figure: 359.8 - 36 + 20.6
# is 344.4 ps.
set insertion_offset -36

# ECO
# The round sizes cells and adds hold cells only, as the engine's does. The full round put hold cells on the
# input paths behind its own repair buffers and left setup at -238.1 ps and hold at -8.6 ps at FF (run
# table-channel-1); sized only, the same route read -120.1 ps and +8.7 ps (run table-channel-2).
set eco_sizing_only 1
# Setup is repaired by threshold swaps alone, which keep every cell's footprint. Larger cells in the pin channels'
# narrow rows were legalized up to 48 um away, and the routes that followed them took setup from -84.7 to -159.3
# ps (run table-north-3), or to -223.1 ps with the last sizing pass as well (run table-eco-vt-1); with swaps alone
# it read -82.7 ps (run table-eco-vt-2).
set eco_setup_options {-sequence vt_swap -skip_last_gasp}
set eco_route_end_iter 20
set eco_padding 1
set eco_reroute_marked 0
# Since the round buffers no long wire, it grows the drivers of outputs under the setup margin and of nets over
# 90% of the slew limit, each to at most four times its area, and gives back any that legalization took more than
# 10 um away. The table's E3 returns were driven by placement buffers over some 50 fF of wire (rsp_data[887]:
# BUFx2, -96.6 ps), and both levels' slew misses were placement buffers' nets (runs signoff-table-14 and
# signoff-engine-10).
set eco_port_sizing 1
set eco_slew_sizing 1
# A delay cell that the hold repair adds more than 20 um from the centre of its loads moves there before
# legalization: on req_valid[3] one sat halfway along a 100 um wire and cost 242 ps at SS (run table-sizing-2).
set eco_hold_to_loads 20
# The first round adds the port buffers and sizes, and the second repairs hold on the extracted route of the
# first, where the new buffers' nets have their parasitics.
set eco_rounds 2
set eco_defer_hold 1

# MARKERS
# The markers stage's global route of the marked nets keeps M5 free of their guides over 3 um inside each SRAM's
# pin edge, about five gcells.
set markers_sram_edge_band 3.0

# ROUTING
# The repair at global route buffers the write data that crosses between banks in the north strip, where there are
# no rows, and legalization takes those buffers to the row segments in the pin channels or below the SRAMs. BUFx24
# is as wide as a segment and cannot stand there beside its two end caps, so it would drop some 85 um to the logic.
set route_dont_use {BUFx24_ASAP7_75t_L}
