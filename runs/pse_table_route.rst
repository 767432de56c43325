Table clock tree and routing
============================

The table partition (``pse_table``) runs the same back-end scripts as the
engine (``flow/pd/cts.tcl`` to ``finish.tcl``). Its reworked placement
(``3_place.odb`` with a clean global route) came in during this work, so
the chains were stitched again on it with ``flow/scan/stitch.py`` (8 chains
of 313 to 314 flops, no buffers) before the tree was built. The tree stages
ran at 2 threads pinned to two cores while the engine routed, and the route,
ECO and finish stages at 4 threads.

Clock tree
----------

The table's own tree is shallower than the engine's, so its flops are
clocked about 80 ps earlier at SS. The top balances the taps of both
partitions, so ``cts.tcl`` adds a chain of BUFx12 beside the ``clk`` pin of
any level other than the engine until the mean flop arrival at SS is
within 10 ps of the engine's, which the engine's repaired tree writes to
``build/pse_engine/4_cts.clock`` (359.8 ps). The chain goes in after the
SRAM taps, because the taps load the tree and add to the flop arrival. A
first run that placed the chain before the taps ended 43 ps above the
engine.

=============================  ============  ============
figure (after repair)          SS (ps)       FF (ps)
=============================  ============  ============
engine flop mean               359.8         180.0
table flop mean                355.4         186.9
table flop min / max           329.0/384.3   169.9/203.1
root buffers added             2
=============================  ============  ============

The table is within 5 ps of the engine at SS and 7 ps at FF.

SRAM taps
---------

Each of the eight SRAMs gets its own BUFx4 tap as in the engine, with the
same target of 100 ps ahead of the flop mean at SS. The SRAMs stand in a
row along the north edge, far from every tree net that arrives early
enough, so the long wire to the chosen net sets most of the lead. Wire
delay does not scale between the corners as cell delay does, and the
leads fall well short at FF:

======================  ========  ========
SRAM                    SS (ps)   FF (ps)
======================  ========  ========
``g_bank[0]`` high      35.7      6.4
``g_bank[0]`` low       78.9      28.7
``g_bank[1]`` high      58.3      9.8
``g_bank[1]`` low       71.1      24.5
``g_bank[2]`` high      38.7      -6.5
``g_bank[2]`` low       76.6      28.6
``g_bank[3]`` high      55.7      9.6
``g_bank[3]`` low       59.2      11.9
======================  ========  ========

Hold repair covers the rest of the SRAM input hold with buffers, so
timing closes, but the lead of 45 ps at FF is not met on any table SRAM.

SRAM clock branch
-----------------

The SRAM clock pins stand at the top of the SRAM row, 85 um above the
nearest register net. With ``sram_clock_branch`` set, ``cts.tcl`` gives the
SRAMs a branch of their own from the ``clk`` pin, ahead of the root chain:
a head buffer beside the pin, a center buffer under the middle of the SRAM
row, one buffer for each half of the row, and a buffer at the bottom and
the top of each pin channel, the top one driving the two clock pins that
face each other across the channel. Buffers are added between the head and
the center while the lead is above its target. The branch was tried in a copy of the
flow on the same ``3_scan.odb``, through the tree and the repair after it:

=====================================  ==============  ==============  =====
trial                                  lead SS (ps)    lead FF (ps)    hold
                                                                       cells
=====================================  ==============  ==============  =====
taps (the adopted tree above)          35.7 to 78.9    -6.5 to 28.7    766
branch behind the root chain, 6 deep   2.8 to 3.3      -5.2 to -4.8    742
branch ahead of the chain, 5 deep      100.5 to 101.0  44.3 to 44.7    744
as above, BUFx16f at center and top    117.6 to 118.3  51.3 to 51.8    744
=====================================  ==============  ==============  =====

In the first trial the branch itself took 270 ps, so the SRAMs were
clocked as late as the flops. Each stage cost 30 to 56 ps, and the wires between them 3 to
15 ps. The FF lead came out at 0.44 of the SS lead in both later trials,
so the table asks for 115 ps at SS (``sram_lead``). The last trial also
went through the route stage up to the start of detailed routing, with no
overflow and the leads held:

::

   wns_ns           -0.007
   hold_ns          0.009
   clock FF g_bank[0].u_bank.u_high.u_macro/clk 136.2 ps, 51.7 ps ahead of the flops
   hold buffers 843, 85.9 um2, 3.73% of cell area

Against the taps, the hold repair at global route found 101 endpoints
instead of 226, and the worst setup path into an SRAM (``addr_in`` from
``u_xbar_req``) kept 43.5 ps instead of 88.0 ps. The worst setup path is
the input ``cfg_wdata[13]`` at -6.8 ps. The table's settings leave
the branch off (``sram_clock_branch 0``), because the databases, the ECO,
the final views below and the run in "Table sign-off run" were all made
with the taps. The branch has not been routed in
detail or extracted, and the BUFx16f at the channel tops stand where the
sign-off run found the worst drop.

Repair after the tree
---------------------

With the same settings as the engine, repair after the tree gave:

::

   [INFO RSZ-0046] Found 625 endpoints with hold violations.
   wns_ns           0.010
   hold_ns          0.009
   hold buffers 766, 78.2 um2, 3.68% of cell area
   SLVT cells 1370 of 14365, 9.54%

Routing
-------

The first route run stopped in the repair at global route with
``DPL-0036``, naming 77 cells (``wire*`` and ``load_slew*`` buffers of
that repair and ``place*`` buffers from placement). It did not come from
the stage's own legalization with its 100 um reach, but from one inside
``repair_timing -hold`` (line 20 of ``route.tcl``), at the placer's default
reach of about 27 um:

::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:         77
   [ERROR DPL-0036] Detailed placement failed.
   Error: route.tcl, 20 DPL-0036

We ran the same steps again with a placement check after each repair. On
global-route parasitics ``repair_design`` found 439 slew violations and
inserted 750 buffers, and 344 of them stood where there are no rows: 213 in
the north strip and 131 in the halos beside the SRAMs in the pin channels.
They sit on the write data that crosses between banks. A write data bit
runs from a pin channel up to the strip, along it over the SRAM row and down
another channel, a wire of 100 um or more to SRAM inputs with a 227 ps slew
limit, and the repair buffers it along that route. The repair after the
tree, on placement parasitics, had found 2 slew violations in the whole
table. Setup repair left the cells where they were, and the hold repair
then legalized everything with its short reach. A buffer in the middle of the strip is up to 26 um from the nearest
row segment, and the segments near the top of the channels were already
full, so 77 cells found no site.

Legalizing every cell with the stage's reach after each repair placed them
all, but it pushed the placement buffers at the top of the channel
segments, several of them on the E2 and E3 returns to the north edge, up to
50 um down to make room. Setup repair then ended at -30.3 ps on
``rsp_data[670]``, and the report after hold repair read -88.6 ps on
``rsp_data[879]``, so that run was stopped before detailed routing.

The fix in ``route.tcl`` legalizes after each repair step ahead of the hold
repair, at the stage's reach of 100 um, with every cell that the step left
unchanged held in place (``FIRM``) while the new and resized cells move. The
repair buffers then go to free sites in the channel segments and below the
SRAM row, and the return paths keep their buffers. A second
``repair_design`` follows, for the nets whose buffers moved. The table's
settings keep BUFx24 out of this repair (``route_dont_use``), because at
1.62 um it is as wide as a channel row segment, which loses 0.216 um to its
end caps. In the first legalization trial 7 of the 8 BUFx24 dropped 59 to
86 um into the logic. On the engine every cell is legal after each repair, so
these steps change nothing there.

::

   [INFO RSZ-0038] Inserted 750 buffers in 439 nets.
   Total cells:                     785
   max displacement           70.7 u
   [INFO RSZ-0034] Found 1 slew violations.
       final |       1 |     355 |        2 |      0 |     0 |    +0.1% |    5.035 |        0.0 |        0.0 |      0 | rsp_data[652]
   [INFO RSZ-0032] Inserted 223 hold buffers.

The hold repair's own legalization then placed all 15,175 cells. Global
routing had no overflow (33.3% usage, 0 on every layer), and the
incremental route after the repair wrote no congestion report.
``check_antennas`` found nothing. Detailed routing took 73 minutes at 4
threads and ended clean after 36 passes (0 to 35):

=========  ==========
pass       markers
=========  ==========
0          11,444
1          3,699
2          3,238
3          359
4          49
8          1
35         0
=========  ==========

``5_route_drc.rpt`` is empty.

ECO and final database
----------------------

The ECO stage (``eco.tcl``) ran on ``5_route.odb`` with its default
settings. Its first run was stopped from outside, 35 minutes in, during
its detailed route, and a second run finished. One round repaired on the
extracted SPEF, inserted 8 port buffers on ``scan_out``, and routed 792
nets again without markers:

::

   eco before   setup_SS  -68.1 ps tns_SS   -426.7 ps setup_fails  35 hold_FF   -0.8 ps hold_fails   1 slew_SS 254 slew_FF   9 cap_SS   0 drc 0
   eco round1   setup_SS -109.0 ps tns_SS   -204.8 ps setup_fails   6 hold_FF    7.5 ps hold_fails   0 slew_SS  95 slew_FF  17 cap_SS   0 drc 0

``finish.tcl`` placed 373,193 fillers and wrote the final database, DEF,
netlist, abstract and SPEF. The GDS was written with 0 errors. The views
``6_final_{SS,TT,FF}.lib`` were written one corner a session and copied
over ``pse_table_{SS,TT,FF}.lib``.

The worst setup path after extraction is the input ``req_group[23]`` into
``engine_row[17]``. Two HB4 hold cells on that input stand in the pin
channel segment at x = 78 um, at y = 131 and 97 um, and the second drives
65 um of wire down to the logic at y = 33 um (278 ps of slew, 207 ps of
delay). The input's budget counts from the mean clock arrival (372.9 ps),
while the capturing flop is clocked at 321.8 ps. The worst slew is on
``place5166/A`` (562 ps against 320 ps).

Results
-------

Slack in the first three columns is on placement parasitics, as
``report_stage`` estimates it.

======================  =============  =============  =============  =============
figure                  after tree     global rte,    global rte,    final, SPEF
                                       first fix      adopted
======================  =============  =============  =============  =============
setup WNS SS (ps)       +10            -88.6          +12            -109.0
hold WNS FF (ps)        +9             0              0              +7.5
setup repair at GR      n/a            -30.3          +5.0           n/a
cells (no fill)         18,269         19,242         19,244         n/a
cell area (um2)         2,238.8        2,429.3        2,428.4        n/a
hold buffers (area)     3.68%          4.36%          4.36%          4.73%
SLVT cells              9.54%          9.83%          9.66%          10.87%
flop mean SS / FF (ps)  355.4/186.9    357.5/188.1    357.9/188.4    374.8/201.4
SRAM lead FF (ps)       -6.5 to 28.7   -7.9 to 28.9   -6.3 to 29.5   -10.1 to 36.4
slew misses at SS       n/a            n/a            n/a            95
routing markers         n/a            stopped        0              0
======================  =============  =============  =============  =============

The first fix legalized every cell after each repair and was stopped
before detailed routing.

Open points
-----------

* setup -109.0 ps at SS on ``req_group[23]`` after extraction, from hold
  cells that stand high in a pin channel, and 95 slew misses at SS
* the failures of the sign-off run (see "Table sign-off run"): IR drop at
  the tops of the channel segments, M4 spacing at the SRAM pin edges, one
  clock pin over the TT slew limit and nine unbuffered inputs
* the SRAM clock branch is tried but not routed, so the table's
  databases, views and sign-off run still carry the taps and their FF
  leads of -10.1 to 36.4 ps
* the north strip has no rows, and the write data that crosses it is
  buffered in the channel segments and below the SRAM row instead
