Top routing, fourth pass
========================

The third pass (see "Top routing, third pass") left the top's detailed
route stuck at E0's west end, and the engine that the top used could not be
rebuilt from the committed flow. This pass moved E0 and E1, changed where the
top's repeaters and hold cells go, finished the engine from its routed
database, and then built the top from a clean checkout on the rebuilt
partitions.

Why the strip under E0 did not route
------------------------------------

We counted the global route's guides across a vertical cut at x = 245 um,
under E0's west end, on the database of run tile-repair-4::

    layer   in the strip (y 0 to 23.76 um)   over E0 (y 23.76 to 160 um)
    M2      520                              10
    M4      489                              15
    M6      335                              147

M4 in the 23.76 um strip has about 495 tracks, so the cut was full while M6
over E0 was mostly empty. 361 of the nets across it are the table's returns
to E0 and E1, and the rest are the collector, its hold cells and E0's
results. In the 4 um bins of the markers, the rows right under E0's south
edge were 60% to 97% full and the rows at the bottom of the strip under 20%.

E0 and E1 are on the table's line only because the floorplan put them
there. Above them, under the notch, lay 30.24 um of free space, which the
target check reported as a channel miss.

Fixes
-----

* E0 and E1 now stand 19.44 um higher (y = 43.2 um). The free space over
  them is 8.64 um plus the die's margin, 10.8 um in all, and the strip
  under their pins is 41.04 um deep. The outline does not change.
* Repair puts buffers on the straight line between pins, and for the
  returns and the packet bus to E1 that line crosses E0. The legalizer
  moved them into the nearest rows, right under E0's edge. Each buffer whose
  nearest side is the south edge of the table, E0 or E1 now first moves
  straight down into the upper half of the strip, deeper the higher it
  stood, and is legalized there (1,515 buffers in the final run).
* The tree stage no longer repairs hold. On placement parasitics it had
  added about 1,700 hold cells, and the repair at global route fixes hold
  on its own.

The cells that stations hold in E1's fence keep a band of the strip's old
height, 21.6 um, under E1's edge, so the rows below stay open to other
cells.

Trials
------

The trials ran on the engine and table views of the third pass, by the stage
scripts in a folder of their own, at six threads (five for the detailed
route of run tile-repair-6)::

    run             change                      HB cells  setup/hold   markers after passes 0 to 7
    tile-repair-4   third pass                  2,757     +5.0/+10.0   24196 15561 14773 12654 11881 11430 11025
    tile-repair-5   E0, E1 at 41.04 um          2,264     -16.7/+9.4   12335 5060 4593 2367 1935 1436 1203 1080
    tile-repair-6   and no hold at tree stage   2,102     -31.5/+10.0  13847 5724 5383
    tile-repair-7   E0, E1 at 43.2 um, spread,  1,833     +10.4/+10.0  10647 2951 2460 878 505 406 361 343
                    no hold at tree stage

Setup and hold are at global route after repair, in ps. The negative setup
figures are scan_out ports on the west edge, fed from E1 and the table
across the die, in the func mode. The hold cells are 11.82%, 10.14%, 9.48%
and 8.39% of the top's cell area. Global route reached 0 overflow in all of
them; its demand fell from 990,509 to 876,948. In run tile-route-7 449 of
the last 1,080 markers stood in x = 280 to 320 um, y = 20 to 40 um, on rows
of wire buffers under E0, which led to the spread. The detailed routes of
these trials were stopped once they had shown the trend. The 343 left in the
route of run tile-repair-7 were on M6 and M7 near E1's pins.

The engine from committed files
-------------------------------

The clean checkout of the third pass stopped in the engine's ECO stage with
GRT-0232. With ``-allow_congestion`` on its incremental global route (not
committed) the round rerouted 924 nets: 8,863 and 824 markers after two
passes, then DRT-1231 on ``pattern_mask[72]`` restarted the route, which
read 15,408, 4,314, 3,688, 824, 647 and 582 markers and then stood at 576
for eight passes (run clean-engine-eco-2). The route itself had left 2.
The flow now finishes the engine from its routed database, and the table
keeps its ECO round, which rebuilds byte for byte. The engine's finish
report::

    SS max -8.9
    FF min 3.2

Final run
---------

The top was then built by ``make`` from a clean checkout of commit
013b34a on the partitions rebuilt there (see *Partitions from a clean
checkout*), at six threads. Placement moved 1,515 repair buffers from over
the partitions into the strip and ended at +5.6 ps setup. The H-tree's taps
are 19.0 ps apart at SS. Global route reached 0 overflow after 11 iterations
with a demand of 862,615, and its repair ended at +17.4 ps setup and
+10.0 ps hold, with 2,205 hold cells, 9.94% of the top's cell area (run
tile-repair-8).

The detailed route ran without a limit on its passes (run tile-route-8)::

    pass      0     1     2     3     4    5    6    7    8    9
    markers   9992  3720  3017  1260  840  749  674  572  497  442
    pass      10    14    17    20    25    30    35    40    44
    markers   266   221   523   268   549   257   365   285   326

From its eleventh pass on it stayed between about 220 and 590 markers, the
rises coming where the router changes how widely it tears up, and its passes
grew to five minutes. It was stopped in its fiftieth pass (592 markers after
pass 49), so the ``make`` run ended there, before the ECO stage.

For a GDS and a sign-off run in the time left, the repaired database was
routed again by the stage script with ``TILE_DROUTE_END_ITER=10``, eleven
passes, in ``build/pse_tile/cap`` of the clean clone (run tile-route-9), and
taken through ``tile_finish.tcl`` with ``TILE_FINISH_DB`` and
``tile_gds.py`` by hand. The ECO stage was not run; its routing step has
still not run on any top.

Its eleven passes repeat those of run tile-route-8 and end at 266
markers. Most of them are on M6 and M7 along the south edges of E0 and E1
(x = 233 to 420 um, y = 40 to 60 um), where the table's returns, the
configuration bus and the H-tree's taps come down to the engines' pins;
246 of the 266 lie within 1.5 um of that edge (y = 42.5 to 44 um). The knot
at E0's west end is gone: the 48 x 43 um corner from x = 216 um holds 28
markers, against 9,404 in the third pass. The finish report on the extracted
SPEF::

    worst slack max -53.88
    worst slack min -8.67
    tns max -292.60

The GDS holds 149 cells with no errors. Against the third pass, from the
sign-off runs (signoff-tile-2 and signoff-tile-3) and the flat timing and
target runs (flat-final-2, check-targets-tile-2, flat-final-3,
check-targets-tile-3):

=============================  ======================  ======================
figure                         third pass              fourth pass
=============================  ======================  ======================
router markers                 12,654 (four passes)    266 (eleven passes)
shorts in the layout check     131                     32
setup at SS                    -4.7 ps, 1 endpoint     -44.8 ps, 9 endpoints
output setup at SS             -105.7 ps               -12.5 ps, 1 port
hold at FF                     -12.7 ps, 13 endpoints  -8.7 ps, 5 endpoints
slew pins over at SS           107                     46
clock pins over 60 ps at TT    10 (125.5 ps)           34 (92.1 ps)
hold cells, top                11.84%                  9.94%
tap spread at SS               89.8 ps                 40.5 ps
flop skew at SS                189.9 ps                164.9 ps
widest free space              30.24 um                11.66 um
=============================  ======================  ======================

The setup miss runs from a configuration register in the strip to E0's
``cfg_wdata`` input, and the ECO stage, which was not run, is where it
would be repaired. Scan shift simulation passes through the top's 56 chains
on the stitched and on the routed databases of all three levels.

Open points
-----------

* The router does not clear its last markers on M6 and M7 where wires come
  down to the engines' south-edge pins. Its passes beyond the eleventh do not
  help, so the route stage now stops after twenty. Those markers are the
  next work.
* The ECO stage was then run once on the route of run tile-route-9 (run
  tile-eco-1). It changed 242 cells and 470 nets, stopped on DRT-1231 at
  ``cfg_wdata[21]``'s SI pin in its first route, and its second route
  ended its ten passes at 3,703 markers (13,213 after the first). Setup at
  SS fell from -53.9 ps to -242.1 ps and hold at FF rose from -8.7 ps to
  +3.9 ps. The finish stage therefore reads the routed database, and the
  ECO stays a target of its own until its reroute keeps the layout clean.
* The collector's clock gates for E2's and E3's slots are still legalized
  into the channel between the table and E0.
