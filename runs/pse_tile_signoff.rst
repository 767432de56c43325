Top sign-off
============

Three whole runs of ``signoff run signoff/pse_tile.toml`` were made on
routed tops. No top had a finished detailed route, so every run judges a
layout with router markers, and they record where the top stands rather
than a candidate for sign-off. The partitions were judged through their
final abstracts, views and GDS in every run. Only the third top was laid
out on those final views.

The first run (``-D tile_build=build/tile_first``, out folder
``build/signoff/pse_tile_first``) judged the first routed pass of run
tile-route-1, with its power sources. The second (run signoff-tile-1,
``-D tile_build=build/tile_capped --record``) judged the route of run
tile-route-3 with the feed points of the current floorplan. The
``tile_build`` variable only points the configuration at a saved copy of
the top's final files.

The third (run signoff-tile-2, ``-D tile_build=build/pse_tile/probe/cap
--record``) judged the route of run tile-route-6, built from the floorplan on
both partitions' final views with the stations at their pins and clock nets
on M4 to M7 (*Top routing, third pass*). It ends::

   SIGNOFF FAIL pse_tile (not signed off): 19 passed; failed: clocks; open: mutants, macros, routing, ir, drc, lvs, slack, electrical, levels

Results
-------

=============  ========================  ========================  =========================
check          tile-route-1              tile-route-3              tile-route-6
=============  ========================  ========================  =========================
checks passed  17                        19                        19
structure      fail (AXI4-Lite bits)     pass                      pass
crossings      fail (48 chain inputs)    pass                      pass
macros         fail (abstracts changed)  fail (abstracts changed)  fail (abstract file
                                                                   written over), then pass
routing        fail (995 shorts)         fail (63 shorts)          fail (131 shorts)
lvs            fail                      fail                      fail
ir             8.17% VDD, 6.12% VSS      6.51% VDD, 5.18% VSS      31.5% VDD, 74.7% VSS
setup, SS      -135.1 ps                 -30.0 ps                  -4.7 ps (1 endpoint)
output setup   -177.8 ps                 -92.9 ps                  -105.7 ps
hold, FF       -66.5 ps (297 endpoints)  -75.3 ps (288 endpoints)  -12.7 ps (13 endpoints)
slew pins, SS  301                       170                       107
clocks         port skew 73.9 ps, clock  port skew 74.6 ps         port skew 66.0 ps, clock
               pin slew 249 ps at TT                               pin slew 125.5 ps at TT
mutants        25 of 30 (open)           25 of 30 (open)           25 of 30 (open)
verdict        SIGNOFF FAIL              SIGNOFF FAIL              SIGNOFF FAIL
=============  ========================  ========================  =========================

In the third run the macros check compared the layout with an engine
abstract file that a rerun of the engine's floorplan stage had written
over. Written again from the engine's final database, the file has the
same SHA-256 (97177a11...) as the abstract that the top was laid out on,
and a run of ``--only macros,clocks`` on the same layout found nothing
failing under the macros row, which was then removed; a run of
``--only macros`` then passed 11 of 11 items (run signoff-tile-2-macros).
The clock pin slew at TT, a new miss, now stands on the open list, and the
first of those runs found clocks OPEN. The IR figures of the third run measure the VDD to VSS short of the
unfinished route, not the grid.

The structure and crossing failures of the first run came from the
configuration, not the design. Bit 0 of ``s_axil_bresp`` and
``s_axil_rresp`` is always 0, since the slave answers only OKAY or SLVERR,
and bits [1:0] of both AXI4-Lite addresses are ignored, as the interface
note says. Both are now listed under ``[[allow]]`` with that reason. The
scan ports into the partitions' chains are false in func by the SDC, which
made them asynchronous inputs to the crossing check. They now have a
``[[crossing]]`` entry for func, with the reason that ``scan_en`` keeps
every chain input from a capture there.

The second run read the open list as it stood when the run began, before
the rows for its own misses were written, so it ends FAIL rather than
OPEN::

   SIGNOFF FAIL pse_tile (not signed off): 19 passed; failed: macros, routing, ir, lvs, slack, clocks, electrical; open: mutants, drc, levels

A run of only those checks and ``levels`` on the same files, with the
rows in place (``--only macros,routing,ir,lvs,slack,clocks,electrical,levels``),
found each of them OPEN. It is a partial run and signs nothing off.

Fourth run, from a clean checkout
---------------------------------

The fourth run (signoff-tile-3, ``--record``, in the clean clone of commit
013b34a) judged the route of run tile-route-9: E0 and E1 raised under the
notch, the router capped at eleven passes, finished by hand without the ECO
stage (*Top routing, fourth pass*), on the engine and table rebuilt in the
same clone. The open list was brought up to date before it began.

=============================  ======================  ======================
check                          tile-route-6            tile-route-9
=============================  ======================  ======================
routing                        fail (131 shorts)       open (266 markers)
lvs                            fail                    open (32 shorts)
ir                             31.5% VDD, 74.7% VSS    40.8% VDD, 36.9% VSS
setup, SS                      -4.7 ps (1 endpoint)    -44.8 ps (9 endpoints)
output setup, SS               -105.7 ps               -12.5 ps (1 port)
hold, FF                       -12.7 ps (13)           -8.7 ps (5)
slew pins, SS                  107                     46
clock pin slew, TT             125.5 ps (10 pins)      92.1 ps (34 pins)
port skew                      66.0 ps                 72.9 ps (5 of 412)
macros                         fail, then pass         pass
drc                            open (router markers)   open (3 of 14 rules pass;
                                                       M4.S.2 122 markers)
verdict                        SIGNOFF FAIL            SIGNOFF OPEN
=============================  ======================  ======================

It ends::

   SIGNOFF OPEN pse_tile (not signed off): 19 passed; open: mutants, routing, ir, drc, lvs, slack, clocks, electrical, levels

The IR figures of both runs are those of the route's shorts to VDD and
VSS, not of the grid. The deck's markers sit where the router's do, at the
south edges of E0 and E1 and at E0's west end, and it ran on 300 of the
die's 1,496 windows.

Causes
------

* The router was stopped after four passes in every run, so shorts, a VDD
  to VSS short among them, fail routing and LVS, and the deck's markers
  follow. In the third run they sit at E0's west end (*Top routing, third
  pass*).
* The first two tops were laid out on older partition abstracts, which the
  macros check reports. The third was laid out on the final ones.
* In the second run the hold misses sat on the table's lookup returns,
  whose leaves were balanced with the table's placement view. In the third,
  with the final views and clock nets on M4 to M7, 13 endpoints miss by up
  to 12.7 ps at FF, with no ECO after the route.
* Nothing was repaired after routing, so slew fails on long nets, and the
  output ports of the engines' chains, on the west edge, miss their budget.
* In the second run the IR drop at the top exceeded 2% on the engines,
  with the M9 feed points every 40 um and the sparse M6 and M7 straps. The
  third run's figures are those of the VDD to VSS short.

Not checked
-----------

Flat timing and the target scripts were run on the second and third
routes (see the own targets record). The scan shift simulation was run on
the routed databases of all three levels for the third route, and every
chain shifted its pattern through (run scan-final).
