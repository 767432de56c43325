Top routing, second pass
========================

This pass took ``pse_tile`` from the floorplan through global route,
repair and detailed route again, with the congestion of the first pass
(see "Top routing, first pass") fixed at placement and judged at global
route. It did not reach a GDS. The engine was timed by its final views
(``pse_engine_SS.lib``, ``pse_engine_FF.lib``, ``pse_engine.lef`` and
``6_final.gds`` of 09:28 to 09:29). The table still had only its
placement views (``pse_table.lef`` of 08:29, Liberty of 07:04), because
its own route had not finished. Every stage was run by ``make`` with
``TILE_THREADS=4`` up to the tree and ``TILE_THREADS=5`` from global route
on.

Congestion in the first pass
----------------------------

We sorted the overflowing gcells of the first pass's congestion report
(run tile-route-1) by the area that they lie in. The overflow is in
report units, which count each gcell once.

==========================================  ==========  ========
area                                        direction   overflow
==========================================  ==========  ========
over E0, beside the E1 station channel      horizontal  367
E1 station channel                          vertical    120
over E3, above the E3 station block         horizontal  118
E1 station channel                          horizontal  86
over E1                                     horizontal  37
over the table                              horizontal  17
E3 station channel                          both        15
==========================================  ==========  ========

Most overflowing gcells over a partition had a capacity of 3. They are
the rows that an M6 strap crosses, where M6 is the only horizontal layer,
and they lie beside the station blocks. The stations had been
packed at 87% into one block per channel, 1,231 cells in a few hundred
square microns, and the nets around each block spilled over the
partitions.

The stations of E1 were also in the wrong place. We counted the pins on
the nets of each station group (run tile-route-1 placement):

===================================  =====  =====
far side of a station net            E1     E3
===================================  =====  =====
own engine's pins                    655    660
near engine's pins                   318    278
table pins                           250    257
top cells in the south strip         1,746  none
top cells around the north end of    none   1,454
the table-E0 channel
top cells in the channel under E2    none   365
===================================  =====  =====

Every engine pin is on the engine's south edge. For E1 that edge faces the
south strip, so all but the table's nets of the E1 stations had to leave
the channel through its mouth at the south end, which is where the
vertical overflow was. The E3 stations face their engine and the table
across their channel, as planned.

Fixes
-----

* The E1 stations are fenced in the band of the south strip under E1
  (94.6 x 21.6 um). The floorplan now offers that band beside the
  channels, and each far engine takes whichever area lies nearest its pin
  centroid, so E3 keeps the channel under it.
* Stations are spread rather than packed. Each goes near the partition pins
  that it serves, in pin order, at a local density of at most 0.6, and a
  flop behind a station inverter follows the members on its nets. Both
  fences were filled at 0.6 on the first try.
* The channels between side-by-side partitions are 11.664 um wide, the
  widest on the 0.432 um grid under 12 um. The stacked channel stays at
  10.8 um, because the next step of the 2.16 um grid is 12.96 um. The box
  grew to 435.89 x 336.96 um.
* Global route runs up to 50 overflow iterations instead of 5.

The M6 and M7 straps and the layer adjustments (0.25 on M2 to M5, 0.05 on
M6 and M7) were left as they were. The capacity-3 rows overflowed only
next to the station blocks, and with the blocks gone they carried no
overflow, so the power grid and its IR drop are those of the first pass.

Trial global routes of the placed and stitched database, with the clock
still an ideal net, ended with no overflow after 27 iterations (11 min)
and after 21 iterations with another pin order. The global route of the
clock-tree database in this pass (run tile-groute-2, log kept as
``build/pse_tile/probe/5_1_groute_run1.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1856629        160198            8.63%             0 /  0 /  0
    M7             2653503         83177            3.13%             0 /  0 /  0
    Total         10152369       1050722           10.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 645694 um
    [INFO GRT-0303] Global routing runtime = 00:13:40

It needed 28 overflow iterations. The table's view counted as a black box
of its placement abstract.

Slew at partition pins
----------------------

The partition views have no slew limit on their pins, so no repair looked
at the far end of a net into a partition. At placement, ``scan_in[26]``
reached ``u_engine1/scan_in[8]`` with a slew of 1,739 ps through one
buffer. The flow now sets the cells' 320 ps limit on every pin of the
top (``set_max_transition``) before each repair. The same path then has
four repeaters and a slew of 258 ps.

Scan ports in func
------------------

The scan ports sit on the west edge, as the tile's interface fixes them,
and the chains of E0 and E1 pass straight through the top. In func their
paths counted from the mean clock arrival with the 450 ps and 400 ps port
budgets, and the route from the west edge to E1 is about 650 um. A trial
placement with these ports on the south edge under E0 and E1 gained
160 ps, but it breaks the interface's pin sides and was not kept.

In func, ``scan_en`` holds every scan flop on D, and each engine
``scan_in`` pin reaches only the SI pin of its chain's first flop through
buffers (checked on the engine's final netlist for all ten pins). The SDC
now makes the paths from ``scan_in`` into the engines false in func, with
that reason. The flow keeps their hold check, because it times the shift
paths at the functional clock. The ``scan_out`` paths remain timed.

Repair at global route
----------------------

Repair on global-route parasitics in the session that routed did not
converge in time. Each repair move routed its nets again through the
overflow loop (``FastRouteCore::mazeRouteMSMD`` under
``updateDirtyRoutes`` in a stack sample), and hold repair had not printed
its first row after ten minutes. Three overflow iterations for the
incremental routes did not change that.

The repair is now a stage of its own (``tile_grepair.tcl``,
``5_2_repair.odb``). It reads the routes from the database, times every
net on them, and routes the changed nets once a round. A round is
``repair_design`` (first round only), setup repair at SS, hold repair at
both corners with a 10 ps margin, legalization and the incremental route.
A third round stopped the incremental router with ``GRT-0228``, an edge
usage of 65535, so the stage runs two.

From the log of run tile-repair-2 (kept as
``build/pse_tile/probe/5_2_repair_run2.log``)::

    repair round 1: worst setup -141.2 ps, worst hold -64.0 ps
    repair round 2: worst setup -135.4 ps, worst hold -1.3 ps

Round 1 added 271 buffers for slew, 39 for setup with 142 cells resized,
and 969 hold buffers. Round 2 added 24 and 74. The nine setup failures
are all ``scan_out`` ports of E1 (worst ``scan_out[21]``, TNS -443.7 ps).
The engine's clock-to-output of 382 ps leaves about 490 ps for the
650 um to the west edge. The next path met by 7.7 ps.

Detailed route
--------------

The detailed route did not converge. The full run (run tile-route-2)
passed as follows, at 5 threads (log kept as
``build/pse_tile/probe/5_route_full_attempt.log``)::

    [INFO DRT-0199]   Number of violations = 21372.
    [INFO DRT-0199]   Number of violations = 12751.
    [INFO DRT-0199]   Number of violations = 11962.
    [INFO DRT-0199]   Number of violations = 10510.

The passes took 8, 5, 5 and 18 minutes, so we stopped it. The fourth pass
left these markers, by layer:

==============  =====  =====  =====  =====  =====  =====
type            M2     M3     M4     M5     M6     M7
==============  =====  =====  =====  =====  =====  =====
Short           1,669  578    1,274  174    428    50
eolKeepOut      990    714    1,384  342    371    46
Metal Spacing   262    267    187    63     64     39
EOL             251    195    171    59     51     8
==============  =====  =====  =====  =====  =====  =====

Cut spacing adds 671 markers on V2 to V6. The first pass, with 1,306 of
overflow, had 9,481 markers after its first pass and 3,654 after its
third, so a clean global route did not make a clean detailed route.

Cell density in rows, in 20 um squares of the repaired database, points at
the station fences:

=====================================  ========  ===============
area                                   rows in   hold buffers
                                       use
=====================================  ========  ===============
E3 channel, x 160 to 200 um            64-65%    47
E1 fence, west end (x 340 to 360 um)   63%       42
E3 channel, east end and crossing      58%       158
south strip, busiest square            43%       222
=====================================  ========  ===============

The E3 channel has rows over only 6.48 of its 10.8 um, because
``cut_rows`` removes 2.16 um at each partition edge for a halo of 0.54 um,
so its 1,231 stations and the repair and hold buffers that join them fill
24 rows. At the west end of the E1 fence the stations that serve the
table and E0 are held at the fence's edge. The global route counts M2 to M5
at 75% of their tracks and does not see this pin density.

A trial through to the GDS with ``TILE_DROUTE_END_ITER=3`` ran four
passes and ended at 10,510 markers, but lost its database to an error in
a report step after the route (the step is gone and the database is now
written straight after the router).

Both partitions' final views
----------------------------

The table's final views and GDS (13:52 to 13:53) and the engine's views
after its ECO (14:04 to 14:07) landed during the detailed route. The views
stamp changed, and the top was built again from the floorplan on them
(runs tile-place-6 onwards), with the func exception extended to the
table's ``scan_in`` pins after the tree stage, on the same proof against
the table's final netlist. Placement closed at a worst setup slack of
-12.1 ps with ideal clocks, and the tree stage as described in "Top clock
tree". Its global route was still in its overflow iterations (17 of
at most 50) when this record was written, and its repair and detailed
route are not run yet.

Through to GDS on four router passes
------------------------------------

To bring the top to a GDS and a whole sign-off run in the time left, the
repaired database of run tile-repair-2 (engine final views of 09:29, table
placement views) was routed again with ``TILE_DROUTE_END_ITER=3`` at 5
threads, in a folder of its own (``build/tile_capped``), and taken through
``tile_finish.tcl`` and ``tile_gds.py`` by hand with ``TILE_BUILD_DIR``
(run tile-route-3). The router ran the same four passes as before and
stopped at 10,510 markers, written to ``5_route_drc.rpt``. The finish
stage then wrote the final database, DEF, netlist and extracted SPEF::

    worst slack max -104.55
    worst slack min -75.28
    tns max -510.27

This is the stage's own report on the partitions' final views, which had
landed by then. The GDS holds 149 cells with no errors and takes the
engine's and the table's final GDS. Its copies were put in
``build/pse_tile`` for the target scripts and flat timing. The layout of
the partitions in this GDS matches their abstracts, since neither
partition moved a pin.

Before and after
----------------

==================================  ===================  ====================
figure                              first pass           second pass
                                    (tile-route-1)       (tile-groute-2,
                                                         tile-repair-2)
==================================  ===================  ====================
global route overflow               1,306 after 5        0 after 28
                                    iterations           iterations
repair at global route              none                 two rounds
worst setup at global route         -37.7 ps             -135.4 ps (nine
                                                         ``scan_out`` ports)
worst hold at global route          -94.6 ps             -1.3 ps
detailed route markers, passes      9,481, 4,515, 3,654  21,372, 12,751,
1 to 3                                                   11,962
GDS and extracted timing            trial only           none
==================================  ===================  ====================

The global-route figures of the two passes rest on different partition
views and are not a like-for-like comparison.

Open points
-----------

* The detailed route does not converge. The markers are M2 and M4 shorts
  and end-of-line keep-outs, and the densest rows are in the E3 channel
  and at the west end of the E1 fence. The next pass should get the E3
  channel's missing 12 rows back from ``cut_rows`` (its halo cuts 2.16 um
  at each edge), give the E1 fence room to the west, and judge a higher
  global-route adjustment on M2 and M4 at global route.
* The final database, SPEF and GDS of run tile-route-3 carry the 10,510
  router markers, and the picture ``runs/img/pse_tile_route.png`` is made
  from its DEF. The build of the top on both final views stopped in its
  global route and is not routed.
* The ``scan_out`` ports of E1 miss their 400 ps func budget by up to
  135 ps at global route, with the ports on the west edge as the interface
  places them. Only a change of the interface's pin sides, a top register
  on those ports, or a stated exception can close them.
* After the repair stage, seven logic cells sit in the channel between the
  table and E2 (``_4614_`` and others), found by the floorplan check on
  ``5_2_repair.odb``. Placement and the tree stage left none.
* Hold buffers are 11.1% of the cell area after the repair stage
  (2,725 HB cells), above the 10% in the specification.
* Repair on global-route parasitics estimates the nets that it changes, so
  each round ends worse after the incremental route than it predicted
  (round 1 predicted +10 ps of hold and read -64 ps).
