Hold, clock tree and grid closure
=================================

The third clean build (run clean-build-3, "Partitions from a clean
checkout") left four parts of the first full pass open: the engine missed
hold at FF with no ECO round after its route, the table's SRAM clocks led
its flops by less than 45 ps at FF, the H-tree taps spread by 49.3 ps against
20 ps, and the top's grid left the first row over the table without straps.
This pass changed the flow for the engine, the H-tree and the grid, and
tried a change for the table's SRAM clocks that did not hold once routed.

The engine was rebuilt in the folder of the third clean build from its
routed database (its ECO round and everything after it), and the table
from its clock tree on for the trial. Stage outputs whose scripts had changed
only in comments were kept. The top was first tried in a folder of its own
on the views of the third clean build (runs tile-groute-taps-1 to
tile-route-13), and then built again on the engine of this pass and the
table of the third clean build (run tile-route-14). Figures from the flow's own reports are global route
estimates or the parasitics that the flow extracted, not sign-off.

Engine: an ECO round that only sizes and adds hold cells
--------------------------------------------------------

The engine was finished from its route stage, because the full ECO round
(repair_design, buffering, an SRAM move) rerouted about 900 nets and
stalled (run clean-engine-eco-2). The engine now takes the round that the top
already uses (``eco_sizing_only``): hold cells swapped for buffers on setup
paths, setup repair by sizing alone, hold cells, and a buffer at each output
port. The round reads the extracted parasitics of the routed database::

    eco before   setup_SS  -35.2 ps tns_SS   -496.0 ps setup_fails  28 hold_FF   -7.1 ps hold_fails   1 slew_SS 238 slew_FF 108 cap_SS   0 drc 2
    hold cells swapped on setup paths: 53
    port buffers inserted: 11
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 61 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 61 hold buffers.

Three attempts stopped before the round ran through:

- With the SRAM move of the full round still set, 772 nets went back to the
  router. Its first attempt stopped in its second pass on DRT-1231 (no
  access point on ``hit[61]$_DFF_P_/SI``), and the second attempt began from
  15,019 markers and took about 20 minutes a pass (run eco-engine-2). The
  move is gone from the engine's settings; 252 nets now go back to the
  router.
- Without the move, the first attempt read 548 markers after its first
  pass and then stopped on DRT-1231 again, at
  ``pattern_mask[72]$_SDFF_PP0_/SI``, and the second again began from
  thousands of markers (run eco-engine-3).
- The round then kept one site free on each side of every cell that it adds
  or resizes (``eco_padding``). The first attempt stopped on the same pin,
  so a new neighbour was not the cause, but the second attempt began from
  6,835 markers at 60% of its first pass instead of 15,019 (run
  eco-engine-4). The padding stays.
- The engine's settings already listed one pin of an earlier engine whose
  net the round routes again from the start (``eco_reroute_pins``), and
  ``pattern_mask[72]$_SDFF_PP0_/SI`` joined it (run eco-engine-5). The stuck
  pin depends on the route that the tree stage leads to, and that stage does
  not repeat exactly, so another build can stop on another pin; the second
  attempt then still begins from thousands of markers.

The round that ran through (run eco-engine-5) met setup and hold by
10 ps, and its sign-off (run signoff-engine-8) found two faults of the
round itself, both fixed before the engine was built again:

- The port buffer on ``buf_release`` took the port off the net that bore
  the port's name and left that net on the buffer's input, so the written
  netlist joined the port to the buffer's input: a loop, which the rtl,
  equiv and structure checks failed. The net behind a buffer now takes a
  new name and the port keeps a net of its own name.
- The round routed the nets of the route stage's markers again. At the
  SRAM pins this turned one marker on ``read_data[46]`` of the lower SRAM
  into three, one of them a short with ``read_data[238]``. The engine's
  round now leaves those nets as they are (``eco_reroute_marked``).

The engine built with both fixes (run eco-engine-6) read::

    eco before   setup_SS  -35.2 ps tns_SS   -496.0 ps setup_fails  28 hold_FF   -7.1 ps hold_fails   1 slew_SS 238 slew_FF 108 cap_SS   0 drc 2
    round 1: 125 cells changed, 250 nets to route again
    markers after each pass: 512 187 179 10 3 3, then 2 to the twentieth (37 minutes)
    eco round1   setup_SS   10.0 ps tns_SS      0.0 ps setup_fails   0 hold_FF   10.0 ps hold_fails   0 slew_SS 238 slew_FF 109 cap_SS   0 drc 2
    clock FF g_buffer[0].u_sram.u_macro/clk 119.8 ps, 56.4 ps ahead of the flops
    clock FF g_buffer[1].u_sram.u_macro/clk 116.6 ps, 59.7 ps ahead of the flops

Its sign-off (run signoff-engine-9) passed setup, hold, port buffers, rtl,
equiv and LVS, and failed only on the three rows that no longer failed.
Under the rows written from it, the same engine ends SIGNOFF OPEN with 24
checks passing, open on the route stage's two markers at the SRAM pins and
on slew (run signoff-engine-10). The slew is that of placement buffers with
about 20 sinks each: the route stage's own repair leaves 74 pins over the
limit on the global route, and the extracted route raises them by up to 1.3
times, to 238 pins at SS (run slew-engine-probe-1). The sizing-only round
repairs no slew. Its hold
cells are 9.17% of its cell area, and it fills 55.99% of its core
(check-targets-engine-4).

Port buffers and the top's LVS shorts
-------------------------------------

Synthesis merged the engine's equal ``buf_release`` and ``res_valid``
registers, and one placement buffer drove both ports, so the top's two nets
met inside each engine (LVS at the top, run signoff-tile-5). The port
buffers of the ECO round now also serve every output port that shares its
net with another port, and the top's ECO round buffers its own unbuffered
outputs the same way (``flow/pd/port_buffers.tcl``).

Table: a clock branch of its own for the SRAMs, tried and dropped
-----------------------------------------------------------------

The table clocks its SRAMs from taps on the register tree, and they led
the flops by -10.1 to 36.4 ps at FF (run final-table). The branch of their
own that "Table clock tree and routing" describes (``sram_clock_branch``, aimed at 115 ps
at SS) was turned on and the table rebuilt from its tree stage (run
eco-table-4). The tree stage read, on placement parasitics::

    clock FF g_bank[0].u_bank.u_high.u_macro/clk 134.7 ps, 51.8 ps ahead of the flops
    clock FF g_bank[2].u_bank.u_low.u_macro/clk 135.2 ps, 51.3 ps ahead of the flops

The ECO round then reported, on the extracted route::

    eco before   setup_SS  -33.7 ps tns_SS   -731.5 ps setup_fails  45 hold_FF   -1.2 ps hold_fails   1 slew_SS 233
    eco round1   setup_SS -117.8 ps tns_SS   -300.0 ps setup_fails  10 hold_FF   -7.0 ps hold_fails   1 slew_SS 119
    clock FF flops 2509 mean 197.5 min 177.0 max 217.2 ps
    clock FF g_bank[0].u_bank.u_low.u_macro/clk 169.8 ps, 27.6 ps ahead of the flops
    clock FF g_bank[2].u_bank.u_low.u_macro/clk 201.6 ps, -4.2 ps ahead of the flops

A trace of the branch on the final SPEF at FF shows where the lead went:
from the center buffer's input to the east half's buffer 68.9 ps, against
43.7 ps to the west half's, and about 30 ps a stage after that, so banks 2
and 3 lead by under 4 ps. Its first ECO route had stopped on DRT-1231 at
``bank_data[277]$_SDFF_PP0_/SE`` and its second attempt began from several
thousand markers (run eco-table-3); with a site of padding beside the
round's cells the route ran through. The branch led no better than the
taps once routed and left a hold miss, so the table keeps the taps
(commit 6f5adc4), and the top below is built on the table of the third
clean build, which the flow rebuilds byte for byte.

Top: the H-tree around the notch
--------------------------------

In the routed top of the third clean build the taps spread by 49.3 ps at SS
(check-targets-tile-4). A trace of the clock path to each partition pin on
the sign-off SPEF showed where::

    u_engine2/clk   253.1 ps   from htree_north_3, 133 um of wire away
    u_engine3/clk   210.3 ps   from htree_north_3, 27 um of wire away
    u_engine0/clk   215.1 ps   u_engine1/clk 203.8 ps   u_table/clk 218.0 ps

The last trunk repeater drove both north taps on one net, and E2's tap came
33.7 ps after E3's. Three changes followed, judged at global route and then
on one routed top:

1. The trunk now ends in a split buffer midway between the E2 and E3 pins,
   in the row of their taps, which feeds the two taps over legs of equal
   length. The trunk keeps its stage count: two repeaters up to the turn
   instead of three (``htree_repeater_distance`` 95 um).
2. The global router puts the tree mostly on M4 and M5, while the tree
   stage estimated it on M6. On the same placement, the taps read at global
   route (repair included) spread by 34.4 ps at SS with the M6 estimate
   (run tile-groute-taps-1) and 21.6 ps with an M5 one (run
   tile-groute-taps-2). The tree stage now estimates on M5.
3. The repair at global route first trims the taps on the global route: the
   first buffer that serves a tap alone takes the size of the trim list that
   brings the tap closest to the latest. In the trial the sizes came from
   below the cell's own (run tile-grepair-taps-3)::

       tap route spread SS 21.6 ps
       tap balance u_engine1: htree_leg_u_engine1 is BUFx4_ASAP7_75t_L
       tap balance u_engine2: htree_tap_u_engine2 is BUFx5_ASAP7_75t_L
       tap balance u_engine3: htree_tap_u_engine3 is BUFx4_ASAP7_75t_L
       tap balanced spread SS 6.1 ps
       repair round 2: worst setup -17.5 ps, worst hold 10.0 ps
       tap repaired spread SS 5.3 ps

   The committed step tries every size of the list and refuses one that
   makes the tap more than 2 ps later than the latest. A swap on the global
   route drops the parasitics of the cell's nets, so
   they are estimated again after each swap. The repair after it then
   stopped on EST-0104 (inconsistent parasitics state) until the
   parasitics were estimated once from the placement and once more from
   the global routes.

The routed top of these three (run tile-route-13, clean at pass 16) still
read a spread of 32.6 ps at SS on its extracted parasitics: E1 came out
25 ps earlier than its global route had timed it. Its leg runs about
170 um, most of it on M4, through a buffer that the clock stage's
repair_design had inserted (``wire3785``). So the ECO round now trims the
taps once more on the extracted parasitics, before its other edits, on any
buffer that serves one tap alone; the swapped cells' nets are routed again
with the round's other nets. Extracted parasitics, unlike the global route's,
survive a swap, as a session on the routed database showed (the E1 tap at
215.1 ps, 211.2 ps with its leg as BUFx3, 215.1 ps again when swapped back).
On the same routed top the round read::

    tap routed spread SS 32.6 ps
    tap trim u_table: htree_leg_u_table is BUFx8_ASAP7_75t_L, 0.1 ps before the latest
    tap trim u_engine0: htree_tap_u_engine0 is BUFx8_ASAP7_75t_L, 0.0 ps before the latest
    tap trim u_engine1: wire3785 is BUFx4_ASAP7_75t_L, 4.8 ps before the latest
    tap trim u_engine2: htree_tap_u_engine2 is BUFx3_ASAP7_75t_L, 1.4 ps before the latest
    tap trimmed spread SS 4.8 ps
    tile eco after  setup_SS   -52.4 ps tns_SS     -85.9 ps hold_FF     9.5 ps hold_SS    13.5 ps
    tap after spread SS 4.3 ps

After the round's route and a new extraction, the tap script of the targets
check, run on that database and SPEF, read 243.2 to 247.5 ps at SS (4.3 ps)
and 144.3 to 162.6 ps at FF (18.3 ps), where E2 and E3 stay late.

The worst setup path of that round is the output ``scan_out[53]`` from the
table's chain: the later taps launch it later. The hold cells of the top
came to 10.5% of its cell area, against 9.82% in the third clean build, and
1,568 were added at global route against 1,072: the top's leaf trees, padded
to the partitions' mean flop arrival in steps of about 25 ps, overshoot it
by 4 to 29 ps, and more in this tree than before. Neither was changed in
this pass.

Top: the grid at the partitions' edges
--------------------------------------

The grid's halo around the partitions is now the rows' halo at their sides
and 0.108 um less than it above and below (0.432 um), so that the M5 straps
cross both rails of the first row over or under a partition. A static IR
analysis of the placed top (``analyze_power_grid`` with the straps of the
top layer as sources, placement parasitics and an activity of 0.2; a probe,
not sign-off) read:

=========================  ===============  ===============
placed top                 VDD worst drop   VSS worst drop
=========================  ===============  ===============
halo 1.08 um all round     51.65%           54.89%
halo 0.432 um above/below  1.12%            2.29%
=========================  ===============  ===============

The worst VSS drop in the second layout lies in the channel between the
table and E2 and E3, where the only M6 straps run at its lower edge and the
channel's M5 straps reach no M6 strap at its upper edge.

The top on the new engine
-------------------------

The top was then built from synthesis in the folder of the third clean
build, on its table and on the engine of this pass (run tile-route-14). The
engine's views changed under the running top: its tree stage read those of
the third clean build, its global route and route those of run
eco-engine-5, and its ECO round and sign-off those of run eco-engine-6,
which differ from eco-engine-5 only in the names of the port nets and the
wires of one SRAM net. A clean build reads the last ones throughout::

    tap spread SS 11.2 ps, insertion 253.4 ps                 (tree stage, M5 estimate)
    tap route spread SS 28.5 ps                               (global route, E2 latest)
    tap balanced spread SS 13.8 ps
    repair round 2: worst setup 5.7 ps, worst hold 10.0 ps
    tap repaired spread SS 34.5 ps
    markers after each pass: 9439 3335 2377 695 327 129 92 92 12 10 10 0
    tile eco before setup_SS   -83.5 ps tns_SS   -1190.8 ps hold_FF    -2.5 ps hold_SS    -4.2 ps
    tap routed spread SS 41.6 ps                              (E1 213.3 ps, E3 254.8 ps)
    tap trim u_engine1: wire3785 is BUFx4_ASAP7_75t_L, 14.4 ps before the latest
    tap trimmed spread SS 14.9 ps
    tile eco after  setup_SS   -90.0 ps tns_SS    -185.7 ps hold_FF     9.4 ps hold_SS    14.5 ps
    tap after spread SS 15.3 ps

The repair at global route moved the taps again after their trim: the
trimmed cells' nets were routed again, and the table's and E0's taps came
out 34 and 24 ps earlier. The route, as in the trial, timed E1 about 30 ps
earlier than the global route did. The trim on the extracted route brought
the spread to 15.3 ps at SS; E1 stays 14.4 ps early, since each tap takes
one size on one cell. The worst setup path is again ``scan_out[53]`` from
the table's chain, launched later by the later taps (-90.0 ps, against
-26.0 ps in the third clean build's round). Hold cells are 10.43% of the
top's cell area, against 9.82%.

The H-tree nets of this top (``clk_htree_*`` and ``clk_tap_*``) hold
375.5 um of wire on M4, 291.6 um on M5 and none on M6 or M7, read from the
routed database: the wide rule is defined for M6 and M7 only, and clock
nets may use M4 to M7, so the router keeps the tree on M4 and M5. The plan
puts it on M6 and M7; that is not done.

Sign-off of the three levels
----------------------------

- Engine: SIGNOFF FAIL with 23 checks passing on the rows that no longer
  failed (run signoff-engine-9), then SIGNOFF OPEN with 24 under the rows
  written from it (run signoff-engine-10): setup +9.7 ps, hold +10.0 ps at
  FF, rtl, equiv and LVS pass; open on slew and the route stage's two
  markers.
- Table: unchanged since the third clean build; its sign-off was run again
  on the same layout (run signoff-table-6).
- Top (run signoff-tile-9): the LVS shorts and the unbuffered ports are
  gone, and routing and hold pass. The static drop moved from the first row
  over the table (39.98%) to the table's supply pins: 8.41% on VDD and
  6.56% on VSS. That run's power check puts 89.5 mW of the tile's 95.0 mW in
  the partitions, drawn through the top's grid. The trial sign-off of
  ``ir`` with three other checks (run signoff-tile-8) ran without the
  power check and read VDD within 2% and VSS 2.27% in the channel under E2
  and E3. Which power that run took for the partitions was not looked
  into; the figures of record are those of the whole run.
  Output setup is -68.2 ps on three of the table's scan outputs and setup
  -26.7 ps on ``m_result_ready``.

Targets of the routed tile
--------------------------

The target check (run check-targets-tile-5, "Routed tile after the closure pass" in
"Own targets and flat timing") reads the taps at 15.3 ps at SS and 32.9 ps at FF: the
trim works at SS only, and at FF the tap buffers of E2 and E3, trimmed to
BUFx8, leave those two about 25 ps late. With every tap near the latest,
the latest flop arrives at 657.2 ps at SS (619.8 ps before) and the skew is
158.8 ps at SS, as before, and 102.9 ps at FF. Flat timing (run
flat-final-5) now meets hold at both corners, +1.7 ps at FF.

What this pass leaves open
--------------------------

- The table's SRAM clock lead, and the insertion delays: the table's flops
  average 374.8 ps at SS on its extracted route, the engine's 344.0 ps.
- The taps at FF and the latest flop: the trim can only delay early taps,
  and it balances at SS.
- The top's static drop at the table's supply pins, 8.41% on VDD.
- The output budget of the table's scan outputs at the top (-68.2 ps),
  worse by the later taps, and ``m_result_ready`` (-26.7 ps).
- Slew at every level; the ECO rounds repair none.
- The H-tree routes on M4 and M5, not on M6 and M7.
- A stuck pin in the engine's ECO route still sends its second attempt
  back to thousands of markers; the pin list holds only the pins seen.
