Top clock tree
==============

The top's clock structure has three parts. A scripted H-tree carries
``clk`` from its pin at the middle of the south edge to one tap buffer under
each of the five partition clock pins. The top's own registers hang on leaf
trees that start from the H-tree and are delayed to the partitions' mean
flop arrival. ``s_axil_aclk`` has a tree of its own, delayed to the clk
arrival at the crossing registers. The stages are ``flow/pd/tile_htree.tcl``
and ``flow/pd/tile_cts.tcl``, and ``flow/pd/tile_clocks.tcl`` reports the
arrivals one corner a session.

Every run below was made at four threads by the stage scripts on their own.
The make rules were written afterwards, so ``make cts-tile`` from a clean
build has not been run.

Inputs
------

The table floorplan was reworked to 208.224 x 164.16 um while this work
started, so we placed the top again (``make place-tile``) on the table
abstract of 08:29 and the engine abstract of 07:54. The outline grew to
434.16 x 336.96 um with a notch of 210.82 x 146.88 um. Placement again met
timing with ideal clocks (worst setup slack +11.3 ps, worst hold slack
+9.4 ps at SS). The chains were stitched again on that placement into 8
chains with 52 scan buffers. The floorplan also placed ``s_axil_aclk`` and
``s_axil_aresetn`` twice, because two patterns of the pin plan name them.
Each port now gets one pin.

Both partitions were timed by their placement views (``pse_engine_SS.lib``
of 07:54, ``pse_engine_FF.lib`` of 07:06, ``pse_table_SS.lib`` and
``pse_table_FF.lib`` of 07:04). These views were written before the
partitions had a tree:

* Their setup and hold arcs assume an ideal clock at the partition pin,
  and their minimum clock tree path is 0. The flow then counts such a
  partition with no latency. With a view from a built tree it takes the
  maximum clock tree path, because the minimum belongs to the SRAM clock
  pins, which are clocked early on purpose. The engine's final SS view
  (09:29) gives 167 ps and 295 ps, against a flop mean of 360 ps in the
  engine's own run with a driven clock pin.
* Their ``clk`` pin carries 662 fF (the engine's unbuffered clock net), so
  each tap buffer takes about 250 ps at SS. A view from a built tree has a
  few fF there.

The tap arrivals and insertion delays below are therefore too long by
about 220 ps at SS. They must be read again once the partitions' final
views exist.

H-tree
------

The trunk climbs the channel between the table and E0 from a root buffer
beside the clk pin. It is repeated every 90 um or less and ends at the
notch corner, where its last repeater feeds the E2 and E3 taps along the
channel under them. The table, E0 and E1 legs start next to the root. All
trunk, leg and tap buffers are BUFx16f. Tap buffers stand three rows under
their partition pin. The E3 tap lies inside the E3 station fence and joins
its group.

The north path has two stages more than the south legs, so the south legs
are padded with BUFx4 stages (about 27 ps each at SS) wherever a tap is at
least one pad early. A leg buffer is then made weaker one size at a time
while that brings its tap closer to the latest. Our first balancing loop
padded the earliest tap again and again, so that the latest tap moved each
time, and it stopped at 40 pads with the taps 24 ps apart. Padding only
taps that are a whole pad early leaves the latest tap in place.

From ``build/pse_tile/4_1_htree.rpt`` (SS, wires estimated at the M6
resistance)::

    tap u_table    SS  498.3 ps
    tap u_engine0  SS  486.1 ps
    tap u_engine1  SS  500.7 ps
    tap u_engine2  SS  498.4 ps
    tap u_engine3  SS  482.7 ps
    tap spread SS 18.0 ps, insertion 500.7 ps

The H-tree holds 13 pads and 2 weakened leg buffers.

Leaf trees
----------

The first tree put every top register on one leaf net below the root and
let the tree builder balance it. Its registers spread from 404 ps to 601 ps
at SS. The ends of the L (the configuration registers in the west strip and
under E2) were 200 ps late, and inputs such as ``scan_in[1]`` failed hold
by 210 ps against the mean arrival. The sinks now sit on six leaf nets, each
with a tree of its own:

================  =======  =====================================
leaf              sinks    area
================  =======  =====================================
southwest         313      south strip west of the clk pin
southeast         37       south strip east of the clk pin
east              654      E1 station channel
west              46       west strip
north             669      E3 station channel and the channel
                           under E2, fed from the end of the trunk
gates             10       the ten clock gates
================  =======  =====================================

With the gates in the area trees, their registers came 94 ps to 163 ps
after the gate, and the beat registers of ``u_ingress`` were 100 ps late.
Each gate is now padded on its own so that the mean of its registers meets
the target. Pads go in by rounds, with the count taken from the pad delay
measured in the round before, because a full timing update per pad made
the stage run for over 20 minutes.

From ``build/pse_tile/logs/4_cts.log``::

    leaf southwest: 11 pads, 313 registers, mean 516.4 min 507.5 max 585.9 ps for a partition flop mean of 508.9 ps
    leaf east: 11 pads, 654 registers, mean 520.5 min 518.1 max 522.0 ps for a partition flop mean of 508.9 ps
    leaf north: 6 pads, 669 registers, mean 520.5 min 512.6 max 588.3 ps for a partition flop mean of 508.9 ps
    gate u_ingress.u_beat_gate.u_icg: 7 pads, 289 registers, mean 536.7 min 527.4 max 544.9 ps
    config delay: 13 pads, s_axil_aclk mean 510.2 ps for 87 crossing registers at 515.4 ps

Repair after the tree
---------------------

The SDC is read again with ``clock_tree_built`` set, both corners loaded
and ``scan_en`` left free, so that shift paths are repaired too. Setup
needed little. Hold found 1,570 endpoints, mostly register to register in
the south strip (``beat_data`` to ``engine_pkt``, the collector's ``held``
registers to ``write_slot``) and inputs against late registers. The pads
scale with the cells and the leaf trees partly with their wires, so areas
balanced at SS drift apart by up to 60 ps at FF. The HB delay cells are
freed for hold repair alone. Before that, repair stopped at its buffer limit
(``RSZ-0060``) with 3,458 buffers.

Results
-------

At SS and FF, with placement parasitics and clock wires at the M5
resistance. Tap and register arrivals come from ``make clocks-tile``
(one corner a session), slack from the stage with both corners loaded.

=================================  ============  ============
figure                             SS            FF
=================================  ============  ============
tap spread (target 20 ps)          45.3 ps       55.6 ps
tap insertion                      526.1 ps      328.3 ps
top clk registers, mean            525.0 ps      282.1 ps
top clk registers, skew            82.6 ps       78.1 ps
s_axil_aclk registers, skew        9.2 ps        7.3 ps
worst setup slack                  +12.8 ps
worst hold slack                   +8.3 ps (both corners)
hold buffers                       1,904
=================================  ============  ============

Open points
-----------

* The tap spread is 18 ps in the H-tree stage, which estimates wires at the
  M6 resistance, and 45 ps in the report, which uses M5 for every clock
  wire. The E2 leg is the longest and gains most. Neither estimate knows
  the routed layers, and the routed SPEF decides.
* The taps are balanced against a 662 fF pin load that the final views will
  not have. The H-tree and leaf stages must be run again on those views,
  and the insertion delay is then expected near 180 ps at the taps.
* The hold margin of 10 ps was not met everywhere (+8.3 ps) and the hold
  buffers are many. Balancing the leaves at both corners, rather than at
  SS, was not tried.
* The 5% OCV between neighbouring partitions is the SDC's derate on the
  top's cells and wires. It is not applied inside the partition views.

Check of the final scripts
--------------------------

The H-tree and tree stages were tidied after the runs above, so both were run
again in a scratch folder (``TILE_BUILD_DIR=build/topback/verify``) on the
same stitched placement. By then the engine had its final views and the
table still had its placement views. The H-tree stage padded the four engine
legs instead of the table's, and the taps ended 12.3 ps apart at SS with an
insertion of 298.9 ps, which the table's 662 fF pin still sets. The tree
stage took 543.1 ps as the partitions' mean flop arrival, with the engines
at 295 ps of latency and the table at none.
Both stages ran to the end. With views of two kinds the tree stage closed
at a setup WNS of -467 ps (TNS -7.3 ns) and needed 3,066 hold buffers, so
the top must wait for the table's final views as well.

Second pass on the engine's final views
---------------------------------------

The tree was built again in run tile-cts-2 (``make cts-tile`` through
``make``, four threads) on the second placement, with the engine's final
views of 09:29 and the table's placement views. Two changes came with it.

* The leaf target is the mean flop arrival of the partitions whose views
  come from a built tree. The table's placement view has no tree and a
  latency of zero, and its 662 fF clock pin made its tap 90 ps late. Mixed
  into the mean, it pulled every leaf about 40 ps early against the
  engines.
  The table's tree is built to match the engine's, so it is left out of
  the mean and out of the tap balance until its final views exist.
* Repair after the tree leaves out the table's paths in that case. They
  launch and capture at its bare clock pin, about 300 ps ahead of its real
  flops, and the earlier check of the scripts spent 3,066 hold buffers on
  that error. The flow prints which partition it left out.

With the engine pin at 18 fF, the tap buffers are fast. The H-tree stage
needed one balance round (5 pads, no weakened leg) and put the engine taps
15.9 ps apart at SS with the M6 estimate (``build/pse_tile/4_1_htree.rpt``).
From ``make clocks-tile``, with every clock wire at the M5 resistance::

    tap u_table    SS  287.7 ps, partition view without a tree
    tap u_engine0  SS  190.0 ps, partition latency 295.5 ps
    tap u_engine2  SS  234.4 ps, partition latency 295.5 ps
    registers clk SS 2584 mean 525.2 min 502.1 max 554.3 skew 52.1 ps
    registers clk FF 2584 mean 284.0 min 264.0 max 316.5 skew 52.5 ps
    registers s_axil_aclk SS 90 mean 538.3 min 534.6 max 542.5 skew 7.9 ps

The leaves were padded to a partition flop mean of 513.7 ps at SS, and
the tree stage closed at a worst setup slack of +8.7 ps and a worst hold
slack of +7.5 ps over both corners, with 1,683 HB cells in its database.

Both partitions' final views
----------------------------

The table's final views (13:52) and the engine's views after its ECO
(14:04 to 14:07) changed the views stamp, and the top was built again from
the floorplan (run tile-cts-3). The table's view now has a tree, so all
five taps take part in the balance. The H-tree stage padded the table, E0
and E1 legs (8 pads, one leg weakened) and put the taps 15.9 ps apart at
SS with the M6 estimate, at an insertion of 205.5 ps. From ``make
clocks-tile`` (M5 estimate for every clock wire)::

    tap u_table    SS  194.6 ps, partition latency 379.7 ps
    tap u_engine0  SS  188.6 ps, partition latency 295.7 ps
    tap u_engine2  SS  233.4 ps, partition latency 295.7 ps
    taps SS spread 44.8 ps, insertion 233.4 ps, partition flop mean 519.6 ps
    registers clk SS 2584 mean 537.7 min 517.6 max 579.4 skew 61.8 ps
    registers clk FF 2584 mean 290.6 min 277.3 max 329.9 skew 52.5 ps
    registers s_axil_aclk SS 90 mean 564.9 min 561.2 max 569.1 skew 7.9 ps

The table's own latency is 379.7 ps at SS against the engine's 295.7 ps,
so its flops sit 84 ps after the engines' at equal taps, where the
specification asks for matched partition trees. The partitions' flop means
and the top's registers then span 484 to 579 ps at SS in this estimate,
95 ps before the partitions' own skew is added, against a limit of
100 ps. The tree stage closed at a worst setup slack of -76.6 ps
(``scan_in[54]`` into the table, before the func exception covered the
table) and a worst hold slack of +8.4 ps, with 1,683 hold buffers.

Open points
~~~~~~~~~~~

* No routed SPEF exists for the current tree, so the tap spread rests on
  the M6 estimate (15.9 ps) and the M5 estimate (44.8 ps). The E2 leg
  gains most from the M5 estimate.
* The table's latency is 84 ps above the engine's. Either the table's
  tree is made to match, or the top pads the engine legs by that much,
  which moves the taps 84 ps apart on purpose.
* The hold margin of 10 ps was met nowhere in full (+8.4 ps after the tree).
