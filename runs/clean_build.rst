Partitions from a clean checkout
================================

``make -j2 THREADS=4 backend-engine backend-table`` was run on a fresh
clone of commit ffc7581, with its ``build`` folder empty, to see whether
``make`` rebuilds the partitions that the top uses (run clean-partitions).
The top was not built there: its flow changed during the run, and a top
build takes longer than was left.

Table
-----

The table was rebuilt from synthesis to its final views, GDS and picture.
Its routed database (``5_route.odb``) and its abstract and SS and FF views
are byte-identical to the ones that the top was built on::

    ae32685bc82bad09889eea6556bb10b1  5_route.odb (both builds)
    d19ae84a...  pse_table.lef      c5ae265b...  pse_table_SS.lib
    0e547509...  pse_table_FF.lib   (first eight digits of the MD5, both builds)

The GDS differ, and only the GDS; a GDS file carries the time at which it
was written.

Engine
------

The engine stopped in its ECO stage::

    eco before   setup_SS   -8.9 ps tns_SS    -10.9 ps setup_fails   3 hold_FF    3.2 ps hold_fails   0 slew_SS 256 slew_FF  94 cap_SS   0 drc 2
    round 1: 197 cells changed, 924 nets to route again
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: eco.tcl, 391 GRT-0232

Its routed database is not the one that the top uses. That one was routed
at 09:27 by the route stage of commit 83f7c43, and its ECO read::

    eco before   setup_SS  -38.6 ps tns_SS   -528.3 ps setup_fails  31 hold_FF   -9.0 ps hold_fails   1 slew_SS 227 slew_FF  98 cap_SS   0 drc 2

The route stage changed in commit 3501350, for the table: each repair at
global route is now legalized before the next. That gives the engine another
route, on which the ECO's incremental global route reports congestion and
stops. The engine's final views, abstract and GDS that the top was built on
therefore cannot be rebuilt from the committed files as they stand, and
``make signoff`` from a clean checkout stops at this stage. That failure is
the next work for the engine.

A retry in the clean clone with ``-allow_congestion`` on the ECO's
incremental global route (not committed) went on into the detailed route;
its outcome is in the table below.

=========================  ================================================
step                       result
=========================  ================================================
incremental global route   finished with ``-allow_congestion``
detailed route             8,863 and 824 markers after its first two passes;
                           killed by the kernel for memory (11.8 GB resident)
                           in its third pass, with four flat timing sessions
                           and a sign-off run beside it
=========================  ================================================

The retry did not finish, so it is not known whether ``-allow_congestion``
alone lets the engine's ECO stage through, and the change is not in the
flow.

Second run, the whole tile
--------------------------

The same clone was brought to commit 013b34a for a second run. Between
ffc7581 and that commit the partitions' flow files are the same in content,
apart from the make rule that now finishes the engine from its routed
database, and the only other change under ``flow/scan`` adds rules for the
routed databases. The checkout's own file dates were therefore set back, so
that ``make`` kept the partition stages that the first run had built (the
engine up to its route, the whole table) and rebuilt what the changes call
for: the engine's finish, GDS, views and picture, and the whole top from
synthesis on (runs final-engine-2 and signoff-engine-4, and the top in *Top
routing, fourth pass*). ``make`` ran with ``-o FORCE``, so that the
synthesis stamps, which ``FORCE`` recomputes every time, did not make it
consider every stage out of date in a dry run; the stamps were computed
first and were unchanged.

The engine's ECO stage of the first run was retried there first, as in the
table below (run clean-engine-eco-2), and the flow then dropped it.

=========================  ================================================
step                       result
=========================  ================================================
incremental global route   finished with ``-allow_congestion``
detailed route             8,863 and 824 markers; DRT-1231 on
                           ``pattern_mask[72]`` restarted the route, which
                           read 15,408, 4,314, 3,688, 824, 647 and 582 and
                           then 576 for eight passes; stopped
=========================  ================================================
