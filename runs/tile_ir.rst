Top feed points, the top's IR check and driver sizing
=====================================================

The top of record read 8.41% static drop on VDD and 6.56% on VSS against
its 2.0% share, at the table's supply pins (run signoff-tile-17). This pass
found two causes, moved the feed points, added a check of our own that
spreads each partition's power over its area, and carried the partitions'
driver sizing into the top's ECO round. A rebuild of every level on these
changes was started from a clean build folder and did not reach sign-off
in this pass (see the end). Every IR figure here rests on the power of the
runs of record, signoff-engine-10 (13.40 mW an engine), signoff-table-14
(35.87 mW) and signoff-tile-17 (94.96 mW in all), and is an estimate.

Two causes of the top's drop
----------------------------

Sign-off's current file of signoff-tile-17 (``ir/VDD.current.csv``) shows
the table's whole current converging on one node at (114.96, 105.84 um),
the table's centre. The command draws each hardened partition's power at
one node, so the table's 51 mA came up one via stack. This is the
command's model of a hardened block, not a property of the grid, and the
IR row on the open list now starts with ``tool:``.

The feed points were set at whole multiples of 40 um along each M9 strap,
and fell up to 32 um from the nearest M8 crossing, so the current ran that
far along a 1.6 um M9 strap of 0.25 ohm/um before it reached a via. An
exploration on the grid of tile-north-5 (run ir-explore-1, an earlier form
of the two scripts below, on the power figures above) read::

    feed points                       point loads    8 x 8 blocks
    multiples of 40 um on each strap  8.17%          5.36%
    M9 and M8 strap crossings         4.60%          1.80% (4 x 4: 1.86%)

with sign-off at 8.41% on the same top and the first kind of point.

Feed points at strap crossings
------------------------------

``flow/pd/tile_pdn.tcl`` now writes a feed point wherever one of the
rail's own M9 straps crosses one of its M8 straps, and stops (FLW-5) if a
point is off the 40 um lattice of the first. That gives 64 points on VDD
and 79 on VSS over the L. The sign-off configuration carries the same
list, and the grid stage's make rule fails when the two differ; with the
old list in ``signoff/pse_tile.toml`` it stopped as it should::

    feed points in signoff/pse_tile.toml differ from build/pse_tile/power_sources.toml
    make: *** [flow/tile.mk:33: build/pse_tile/2_pdn.odb] Error 1

The interface note and the specification ("Power grid") now ask the
processor for its feeds at these crossings.

The top's own IR check
----------------------

``make check-ir-tile`` runs ``scripts/check_ir_tile.py``. A first session
(``flow/pd/tile_ir_split.tcl``) cuts each partition of the grid stage's
database into 8 x 8 blocks, each with the partition's supply pin shapes
over its own area. A second (``flow/pd/tile_ir.tcl``) gives each block a
64th of its partition's sign-off power, feeds the grid at the feed points
and reads the worst drop on each net with the power grid analysis. The
resistances are the platform's ``setRC.tcl`` values, converted to ohms a
square, and M8 and M9 take M7's. The top's own cells are not placed on
that database and draw nothing, so the figure covers the path from the
feed points to the partitions' pins, the top's share in the
specification's table.

On the grid stage of tile-sizing-1 (below), with the power of the runs of
record:

======================  ===============  ===============  ============
run                     loads            VDD              VSS
======================  ===============  ===============  ============
ir-tile-4               8 x 8 blocks     1.80% (PASS)     1.35% (PASS)
ir-tile-5               one a partition  4.61% (FAIL)     5.26% (FAIL)
ir-tile-bad             8 x 8, one feed  124% (FAIL)      146% (FAIL)
======================  ===============  ===============  ============

ir-tile-5 puts the table's worst node at (114.96, 105.84 um), where
sign-off put it, and ``make check-ir-tile-bad`` is the third row, which
must fail.

The check is not run on the routed database. There it read 179% on VDD
at the top's own cells (wire2082 at 161.03, 22.95 um), as much with the
partitions whole (ir-tile-2), with the top's own power at zero
(ir-tile-3) and with the layers' resistance set by the platform's own
``set_layer_rc`` (ir-tile-6), so the reading does not come from the
loads or the resistances. With the top's own cells taken out of the
routed database it read 1.80% and 1.35% again (ir-tile-7), the grid
stage's figures, so the routed grid feeds the partitions as the grid
stage's does, and the placed cells alone upset the solution. The cause
was not found. Until it is, the top's own cells and their 5.5 mW are not
in any IR figure of ours.

Macro power
-----------

The specification takes 1.5 mW for each ``fakeram_256x128`` and 2.0 mW for
each ``fakeram7_64x256``. The limits give those figures as ``macro_mw``,
which sign-off adds to the power that each SRAM's own model gives, so the
table's eight SRAMs drew 34.6 mW in signoff-table-14 against the 12 mW
that the specification takes. The partitions' power in every IR figure
here is above the specification's, and the figures are conservative on
that count. The limit file misstates the requirement in this respect;
the items that it touches are on the open list already (the table's and
the top's drop) or pass (the engine's).

Driver sizing in the top's ECO round
------------------------------------

``flow/pd/tile_eco.tcl`` now sources the partitions' driver sizing and
grows each driver of a net over 90% of the 320 ps limit, one step a pass,
up to four times its area, before its setup repair. A grown cell that
legalization takes more than 10 um away gets its old cell and site back.
On tile-sizing-1, from the round's own extraction::

    slew sizing pass 1: 31 drivers over 90% of the limit, 31 grown
    slew sizing pass 2: 24 drivers over 90% of the limit, 24 grown
    slew sizing pass 3: 18 drivers over 90% of the limit, 2 grown
    tile eco: 2 resized cells moved back to their old cell and site

=====================  ===============  ===============
figure                 before the ECO   after the ECO
=====================  ===============  ===============
pins over 320 ps, SS   15               5
pins over 320 ps, FF   10               1
setup at SS            -89.9 ps         -28.9 ps
hold at FF             -25.6 ps         +10.0 ps
=====================  ===============  ===============

Two of the five pins left at SS were not over the limit before the round:
``hold6888/Y`` (431 ps), the output of a hold cell, which is barred from
growth, and ``wire1094/A`` (458 ps). Why they rose was not traced. The worst setup path after the round runs from ``u_engine1``'s
``scan_out[9]`` through five repeaters to ``scan_out[27]``.

Partitions' ECO rounds and the engine's SRAM stack
--------------------------------------------------

The partitions' sizing-only ECO rounds now grow, on the same wires, the
driver of each output port under the setup margin and of each net over
90% of the slew limit, up to four times the area of the cell that the
round found (``flow/pd/driver_sizing.tcl``), and move a grown cell back
where legalization takes it more than 10 um. A probe on the table's ECO
database of table-straps-1, in one session with no legalization or route
(run eco-sizing-probe-1), took ``rsp_data[887]`` from -96.3 to -53.3 ps
and the pins over 320 ps at SS from 347 to 71.

The engine's floorplan now leaves one M4 pitch (48 nm) between its two
stacked SRAMs, where the route stage's marker found a pin of the upper
SRAM 48 nm from the lower one's obstruction against 72 nm. The SRAMs'
pins stay on the M4 tracks, since both origins are whole multiples of
the pitch, and no M2 to M4 guide enters the gap (engine-sizing-1's
global route). Its global-route repair now aims 30% under the slew
limit, as the top's does.

Rebuild of this pass
--------------------

The partitions were built from a clean build folder at commit 65186c1
(runs table-sizing-1 and engine-sizing-1). To start the top before they
were done, it was placed, given its trees and routed at commit c0d249d on
abstracts and timing views that a one-off session wrote from each
partition's database after its tree, with placement parasitics, and its
ECO round, at commit d0c6886, ran on the same views (run tile-sizing-1).
``make`` builds the top on the final views instead, so tile-sizing-1 is a
trial and not a build of record. Its route ended with 0 markers, its ECO
round with 0, and its GDS with 112 cells and 0 errors.

The partitions' detailed routes ran much slower than before, at 34 to 47
minutes a pass for the first three passes at four threads, with a third
run beside them, and 1 to 4 minutes a pass once a few markers were left:

==========  ===============================================================
partition   markers after each pass
==========  ===============================================================
engine      15,610, 4,810, 4,786, 383, 78, 16, 15, 14, 14, then 2 to the
            64th pass
table       11,280, 3,759, 3,158, 319, 43, 9, 9, 0
==========  ===============================================================

The engine's clean build before read 14,805, 3,809, 3,453, 260, 44 and
17 and ended with 2 (run route-engine-4), so the markers fell much as
before, and only each pass took longer. The engine's global-route repair,
now aimed 30% under the slew limit, added 212 buffers in 129 nets and 307
hold cells, for 56.4% of its core.

The engine's two markers no longer lie between the SRAMs. Both are on M4
at one pin of the lower SRAM, ``g_buffer[1]`` ``read_data[128]``, at
(60.30 to 60.36, 47.52 um): a short with the SRAM and a spacing marker to
VSS. On the extracted route, before its ECO round, the engine read setup
-5.7 ps, hold +2.2 ps at FF and 83 slew pins at SS, where the engine of
record's round began at -35.2 ps and ended with 238 slew pins (run
eco-engine-6). Its round grew 44 drivers in 87 steps and moved none back,
and its route read 13,961 markers after its first pass, against 512 in
eco-engine-6's round.

The table's stages before its ECO round are unchanged, and it began its
round at table-straps-1's figures (-100.9 ps setup, -8.8 ps hold at FF,
349 slew pins at SS). The round sized the drivers of 105 of the 110 late
outputs, grew 364 drivers in 649 steps and moved 44 back, and its route
stood at 7,000 markers 60% into its first pass after 16 minutes.

Neither ECO round finished in this pass, so no level has a new sign-off
run and the runs of record stand.

Not run
-------

- ``signoff run`` on any database of this pass, flat timing, the target
  checks and the scan shift simulation on its final netlists. Sign-off's
  own IR check on the trial top (``--only ir``) failed after 518 s with
  ``there is no file build/pse_engine/6_final.gds``, since it needs the
  partitions' finished runs.
- The partitions' port and slew sizing through a finished ECO route.
- The top's ECO round on the partitions' final views.
