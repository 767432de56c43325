# DESIGN
set design pse_table
set sram_master fakeram_256x128

# FLOORPLAN
set grid_x 0.432
set grid_y 2.16
set core_margin 1.08
# The height is set by routing rather than by area. The return crossbar and the write data need about 1,450
# horizontal tracks across the middle of the logic below the SRAMs, and 0.40 makes that region 62.9 um tall, which
# has some 2,000 tracks on M2 and M4 after the platform derating.
set target_utilization 0.40
set repair_allowance 0.17
set tap_distance 25
set macro_halo 1.08
# The tap halo leaves one row segment 1.7 um wide in the middle of each pin channel, which takes mostly buffers on
# the long nets. With a halo of 9.2 um and no rows there, the global route overflowed by 116 instead of none.
set row_halo_x 8.2

# MACROS
# Each bank is a face-to-face pair, its west macro mirrored, and the pairs stand back to back below a routing strip
# on the north edge. The pin channel of each pair takes what the core width leaves after the eight macros.
set sram_layout north_pairs
# Each channel carries the 536 nets of its two macros down to the logic, and 18 um gives about 620 vertical tracks
# on M3 and M5 after the straps and the derating. At 16 um the channel mouths overflowed.
set pin_channel 18.0
# The strip has no rows. It carries the E2 and E3 returns from wherever they leave the SRAM row to their pins, and
# the cross-bank nets that would otherwise turn over the SRAMs, where M2 and M4 are blocked.
set north_strip 15.12

# PINS
# E0 and E1 face the east edge, below the SRAM row, because the macros block M4 above it. E2 and E3 face the
# north edge, where each group stands over the pair of SRAMs nearest the lookup pins of its engine. Their wires
# then run straight down on M5 over the SRAMs and leave the pin channels to the SRAM nets.
set engine_edges {0 right 1 right 2 top 3 top}
set engine_pins build/pse_engine/2_3_pins.odb
set engine_channel 10.8
set south_pins {clk rst cfg_* scan_*}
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

# PLACEMENT
set place_density 0.35
set max_routing_layer M5
set min_routing_layer M2

# CLOCK TREE
# The table clocks its SRAMs from taps on the register tree, which lead the flops by -10.1 to 36.4 ps at FF once
# routed (run final-table). A branch of their own, set with sram_clock_branch 1 and sram_lead 115, led them by
# 51.3 to 51.8 ps at FF at the tree stage, but by -4.2 to 34.7 ps on the extracted route, and its ECO round left
# hold at -7.0 ps at FF (run eco-table-4), so the taps stay.
set sram_clock_branch 0

# ROUTING
# The repair at global route buffers the write data that crosses between banks in the north strip, where there are
# no rows, and legalization takes those buffers to the row segments in the pin channels or below the SRAMs. BUFx24
# is as wide as a segment and cannot stand there beside its two end caps, so it would drop some 85 um to the logic.
set route_dont_use {BUFx24_ASAP7_75t_L}
