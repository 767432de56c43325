Top sign-off
============

Two whole runs of ``signoff run signoff/pse_tile.toml`` were made on routed
tops. Neither top had a finished detailed route, so both runs judge a
layout with router markers, and they record where the top stands rather
than a candidate for sign-off. The partitions were judged through their
final abstracts, views and GDS in both runs.

The first run (``-D tile_build=build/tile_first``, out folder
``build/signoff/pse_tile_first``) judged the first routed pass of run
tile-route-1, with its power sources. The second (run signoff-tile-1,
``-D tile_build=build/tile_capped --record``) judged the route of run
tile-route-3 with the feed points of the current floorplan. The
``tile_build`` variable only points the configuration at a saved copy of
the top's final files.

Results
-------

=============  ==========================  ==========================
check          first pass (tile-route-1)   tile-route-3
=============  ==========================  ==========================
checks passed  17                          19
structure      fail (AXI4-Lite bits)       pass
crossings      fail (48 chain inputs)      pass
macros         fail (abstracts changed)    fail (abstracts changed)
routing        fail (995 shorts)           fail (63 shorts)
lvs            fail                        fail
ir             8.17% VDD, 6.12% VSS        6.51% VDD, 5.18% VSS
setup, SS      -135.1 ps                   -30.0 ps
output setup   -177.8 ps                   -92.9 ps
hold, FF       -66.5 ps (297 endpoints)    -75.3 ps (288 endpoints)
slew pins, SS  301                         170
clocks         port skew 73.9 ps, clock    port skew 74.6 ps
               pin slew 249 ps at TT
mutants        25 of 30 (open)             25 of 30 (open)
verdict        SIGNOFF FAIL                SIGNOFF FAIL
=============  ==========================  ==========================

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

Causes
------

* The router was stopped after four passes, so shorts, the VDD to VSS
  short among them, fail routing and LVS, and the deck's markers follow.
* The top was laid out on the engine's abstract of 09:29 and the table's
  placement abstract. The final abstracts have other obstructions, which
  the macros check reports, although no pin moved.
* The hold misses sit on the table's lookup returns. The leaves were
  balanced with the table's placement view, and the table's final tree
  arrives later than the engine's, which flat timing shows as a tap
  spread of 188 ps at SS.
* Nothing was repaired after routing, so slew fails on the long nets.
* The IR drop at the top exceeds 2% on the engines, with the M9 feed
  points every 40 um and the sparse M6 and M7 straps.

Not checked
-----------

Flat timing and the target scripts were run on this route (see the own
targets record). The scan shift simulation was not run again on the final
netlists: its last run was on the stitched placements of all three levels.
