Every level rebuilt with driver sizing and the new feed points
===============================================================

Every level was built again from a clean build folder, so that the changes
of "Top feed points, the top's IR check and driver sizing" (the ECO rounds'
driver sizing, the engine's one-pitch gap between its SRAMs and the top's
feed points at the strap crossings) went through a finished build and a
whole sign-off run. The partitions' stages up to the detailed route ran at
commit 65186c1 at 4 threads (runs engine-sizing-1 and table-sizing-1).
Their ECO rounds and everything after ran at commit 025c987, whose
partition flow differs from 65186c1 only in where the ECO round's move-back
procedure lives (now in the shared sizing script), at 7 threads (runs
engine-sizing-2 and table-sizing-2). The top was built on their final
abstracts and views at 025c987, at the pinned 6 threads (run
tile-sizing-2), and the sign-off command was run at every level on it. All
figures in this record come from these runs; timing through either SRAM
rests on its typical-only view and is an estimate.

Engine
------

The ECO round began on the extracted route at -5.7 ps of setup, +2.2 ps of
hold at FF and 83 pins over the slew limit at SS. It swapped 12 hold cells
on setup paths, grew 44 drivers in 87 steps, moved none back, and rerouted
424 nets. Its route read 3,462 markers after the first pass and kept the
route stage's two to the end. Sign-off (signoff-engine-11, then
signoff-engine-12 with ``--record``) reads::

    SIGNOFF OPEN pse_engine (not signed off): 23 passed; open: routing, drc, clocks, electrical

=====================  ==========================  ==========================
item                   engine of record            this build
                       (signoff-engine-10)         (signoff-engine-12)
=====================  ==========================  ==========================
setup at SS            +9.7 ps                     +10.3 ps
hold                   +10.0 ps                    +9.4 ps
slew pins, SS/TT/FF    238 / 114 / 109             90 / 75 / 74
clock-pin slew, TT     passes                      84.9 ps on 5 of 3,536 pins
router markers         2 between the SRAMs         2 at one pin of the lower
                                                   SRAM
M4.S.2 (drc)           none                        2, at those markers
utilization            55.99%                      56.54%
hold cells             9.17%                       9.79%
power                  13.40 mW                    13.43 mW
=====================  ==========================  ==========================

* The one-pitch gap between the stacked SRAMs took away the markers between
  them. The route now ends with a short and a spacing marker at
  g_buffer[1] read_data[128] (60.31 to 60.34, 47.53 um), which sign-off's
  deck also flags as M4.S.2.
* Slew fell from 238 to 90 pins, but the worst pin is worse (0.748 ns at
  _36511_/A1 against 0.607 ns). Its net, net3610, has ten sinks within
  12 x 52 um. The round grew one of them, place3609, and rerouted the net:
  its wire went from 99 um on the routed database to 354 um after the ECO
  route, still behind a BUFx2.
* The five clock pins over 60 ps at TT include
  u_pattern_regs.g_staging[15].value[3], whose leaf net has five sinks and
  89 um of wire from its BUFx12 at (15.07, 61.83 um) to that flop at
  (30.02, 29.97 um), the same on the routed and the final database. The
  engine of record was built on another floorplan (before the gap), and
  its tree passed.

On the ECO round's own extraction after its route, the engine's flops
arrive at a mean of 355.4 ps at SS and 184.8 ps at FF, and its SRAM clock
pins lead them by 46.3 and 49.7 ps at FF (at least 45 ps is the target;
56.4 and 59.7 ps in eco-engine-6).

Table
-----

The stages before the ECO round are those of table-straps-1, so the round
began at its figures: -100.9 ps of setup, -8.8 ps of hold at FF and 349
slew pins at SS. It buffered 17 inputs (every input that reaches logic,
req_valid[3] among them), sized the drivers of 105 of 110 late outputs,
grew 364 drivers in 649 steps, moved 44 back, added 85 hold cells and
rerouted 1,179 nets. Its route read 12,514 markers after the first pass
and none at the end. Sign-off (signoff-table-15, then signoff-table-16
with ``--record``) reads::

    SIGNOFF OPEN pse_table (not signed off): 23 passed; open: ir, drc, slack, electrical

=====================  ==========================  ==========================
item                   table of record             this build
                       (signoff-table-14)          (signoff-table-16)
=====================  ==========================  ==========================
setup at SS            -22.1 ps, 4 endpoints       -247.3 ps, 12 endpoints
setup at TT            passes                      -80.4 ps, 10 endpoints
output setup, SS       -96.6 ps, 34 ports          -203.7 ps, 51 ports
output setup, TT/FF    -37.0 / -3.7 ps             -140.6 / -106.1 ps
hold                   +10.0 ps                    +7.8 ps
slew pins, SS/TT/FF    347 / 50 / 27               33 / 20 / 18
port buffers           req_valid[3] unbuffered     passes
VSS drop               0.582%                      0.583%
M4.S.2 (drc)           108                         108
=====================  ==========================  ==========================

The slew and port-buffer changes worked; setup got much worse, for two
reasons read from the final database:

* Input: the input buffer that the round added on req_valid[3] stands beside its port at
  (181.12, 130.41 um), about 100 um from its loads near (164.5, 29.2 um).
  The hold repair, which in this session has no parasitics for new wires,
  put an HB4xp67 (hold7901) at (180.74, 96.12 um), in the middle of that
  wire. There it drives 14 fF with 242 ps of delay at SS, and the path
  ends at -247.3 ps.
* Outputs: the returns of E2 and E3 leave on the north edge, up to 124 um
  from their drivers below the SRAM row. Their routed wires are about
  twice that distance and run mostly on M3 down the pin channels, where
  the floorplan meant them to run straight on M5 over the SRAMs::

      net              driver (x, y um)       port y    wire   M2     M3     M4     M5
      rsp_data[1020]   BUFx24 (167.94, 61.83) 163.92    216.4  25.6   144.9  23.3   22.7
      rsp_data[801]    BUFx16f (145.04, 39.69) 163.92   253.7  88.6   164.7  0.0    0.3
      rsp_data[887]    BUFx12f (153.90, 62.10) 163.92   204.6  22.2   141.6  31.3   9.5

  The port sizing grew rsp_data[1020]'s driver to a BUFx24, whose input
  then loads an INVx2, and the 47.4 fF wire after it takes 169 ps. Growing
  a driver does not mend such a wire; a route on M5 or a register nearer
  the port would.

Both are the next work for the table. For the first, the ECO round now
moves each delay cell that it adds beside its loads when their centre lies
more than ``eco_hold_to_loads`` um away (20 on the table, off on the
engine), before legalization. A trial of the round with it on a copy of
this route (run table-hold-loads-1, 76 minutes at 4 threads) moved two
cells, hold7901 among them, whose output wire went from 86.0 um to 0.4 um.
The round's worst setup on its own extraction went from -247.4 ps to
-176.5 ps, now on the output rsp_data[881], with hold at +9.2 ps and no
marker. That trial was neither finished nor signed off, and no view of it
reached the top. Nothing was tried for the second.

On the round's own extraction, the table's flops arrive at a mean of
352.1 ps at SS and 192.7 ps at FF: 3.3 ps before the engine's at SS and
7.9 ps after them at FF. Its SRAM clock pins lead its flops by 65.4 to
87.0 ps at FF.

Top
---

The top was built with ``make gds-tile`` on the partitions' final
abstracts and views of engine-sizing-2 and table-sizing-2 (run
tile-sizing-2), from 15:21 to 17:12 through its route:

=====================  ===================================================
stage                  result
=====================  ===================================================
placement              worst slack +5.0 ps (placement parasitics)
H-tree                 taps 185.7 to 195.5 ps at SS, 9.8 ps apart
leaf trees             registers' means 545.6 to 564.4 ps at SS for a
                       partition flop mean of 544.9 ps
global route           0 overflow
repair at global       two rounds: -29.3 / -2.3 ps, then -3.9 / +10.0 ps
route                  (setup / hold)
detailed route         9686 4187 3159 1143 849 720 601 514 304 301 86 30
                       2 2 0 markers, no antenna violation
=====================  ===================================================

Its ECO round began at -18.3 ps of setup and -21.2 ps of hold at FF on the
extracted route, grew 22 drivers in 42 steps, moved one back, and changed
143 cells, whose 272 nets lost their wires. The router's first attempt
stopped on DRT-1231 at u_collect.g_engine[3].g_slot[0].held[16]/D after
its first pass (1,386 markers). The second attempt, after that net lost its
wires too, began from 9,735 markers, and its ten passes read 9735 4237 3002
1318 832 768 646 580 483 402, against 1,884 falling to 0 in the trial top's round
(tile-sizing-1).
The round stopped there with 402 markers, at +7.4 ps
of setup and +9.4 ps of hold at FF on its own extraction (+30.8 ps at SS).
The markers stage then routed the nets of those markers again.
It found 402 markers on 204 nets, and its passes read 1940 563 369 251 170
152 145 136 126 99. The top was finished from it and streamed (158 cells,
0 errors), with 99 markers: 49 shorts, 27 end-of-line keep-outs, 11
spacing and 12 others, 76 of them on M2 and M4, and all in the three
station areas: 44 near (220 to 240, 40 to 60 um) by the table and E0, 39
near (120 to 140, 180 to 200 um) between the table and E3, and 16 near
(340 to 360, 20 to 40 um) below E1. The final report of the finish stage
reads +7.5 ps of setup and +9.5 ps of hold. The route picture
(``runs/img/pse_tile_route.png``) is this top's.

Why the top's rounds routed so much worse than the trial top's is not
known. The trial's round changed 277 cells and rerouted 446 nets from a
route of 0 markers and needed one attempt; this round changed 143 cells
and rerouted 272 nets, and its second attempt began from five times the
trial's first pass. The second attempt's incremental global route may have
guided more nets than the 272 again; this was not traced.

Flat timing and the targets
---------------------------

``make flat-timing`` on this build, with the sign-off SPEF of every level
(run flat-final-9), reads::

    func SS        setup -17.6 ps (cfg_wdata[15] to u_engine0/cfg_wdata_q[15])   hold +30.4 ps
    func FF        setup +170.3 ps                                              hold +7.8 ps
    scan_shift SS  setup +450.7 ps                                              hold +31.9 ps
    scan_shift FF  setup +473.5 ps                                              hold +9.5 ps

The miss is the same kind as flat-final-8's (-15.8 ps on cfg_wdata[17] into
E0, whose tap is the earliest). The table's own misses are against its port
budgets: flat, the paths from the table to E2 meet setup by 302.0 ps, from
the table to the top by 323.4 ps and from the top into the table by
113.0 ps at SS. So the budgets that the table misses by up to 247.3 ps are
tighter than the tile needs on these paths; they were not changed.

``make check-targets-tile`` (run check-targets-tile-8) fails on five items,
as the top of record did on the same kinds:

=========================  ====================  ==============================
target                     top of record         this build
=========================  ====================  ==============================
taps at SS / FF            12.3 / 29.6 ps        12.7 / 29.4 ps (limit 20)
latest flop at SS          613.4 ps              655.7 ps (limit 600)
flop skew at SS / FF       134.7 / 125.6 ps      159.3 / 140.9 ps (limit 100)
hold cells, top / tile     10.04% / 8.82%        10.32% / 9.33% (under 10%)
SLVT, top                  8.12%                 7.90%
widest channel             11.66 um              11.66 um (at most 12)
=========================  ====================  ==============================

The floorplan check on the repaired top (run floorplan-tile-9) finds the
same four clock gates in the channel between the table and E0 as before.
The scan shift simulation passed through the tile's 56 chains (19,327
flops) on the stitched databases, and through every chain of both
partitions on their stitched and routed ones (runs scan-sim-9 and
scan-final-8).

Top sign-off
------------

``signoff run signoff/pse_tile.toml --record`` on this top (run
signoff-tile-18, 21 minutes) ends::

    SIGNOFF FAIL pse_tile (not signed off): 20 passed; failed: routing, lvs; open: mutants, ir, drc, slack, clocks, electrical, levels

Its two failures are new: 46 router shorts and 16 shorts in the GDS's
trace (VDD and VSS among them), all from the station areas where the ECO
round's second route attempt and the markers stage left their markers.
Their rows were written after this run. Under them, a second run on the
same top (signoff-tile-19) ends SIGNOFF OPEN with 21 checks passing. The open items read:

=========================  ==========================  ==========================
item                       top of record               this top
                           (signoff-tile-17)           (signoff-tile-18)
=========================  ==========================  ==========================
setup at SS                -20.5 ps, s_axis_tvalid     -23.6 ps, same path
hold                       +9.8 ps                     +9.5 ps
slew pins at SS            8                           3 (worst wire953/A 0.412 ns)
clock-pin slew at TT       106.5 ps, 9 pins            99.0 ps, 9 pins
port skew at SS            52.6 ps                     79.1 ps
static drop, VDD / VSS     8.41% / 6.56%               4.62% / 5.27%
drc                        142 M4.S.2                  114 M4.S.2, 18 M4.AUX.3,
                                                       2 M4.S.1, 1 V5 spacing
power                      94.96 mW                    95.13 mW
=========================  ==========================  ==========================

The static drop with the feed points at the strap crossings is the one
that check-ir-tile predicted for one load a partition, 4.61% and 5.26%
(run ir-tile-5); the command still draws each partition's power at one
node, so the row stays a ``tool:`` row. check-ir-tile on this top's grid
with the power of these three runs reads 1.81% on VDD and 1.35% on VSS,
PASS against 2.0% (run ir-tile-8). The top's own cells stay out of it.

The top of this build is therefore not a better hand-off than the top of
record: its timing and drop are about the same or better, but its ECO
route left shorts.

Next work, from these runs
--------------------------

* Table: its E2 and E3 returns need their wires on M5 over the SRAMs, or
  registers nearer their ports; then a table finished with the hold cells
  beside their loads (eco_hold_to_loads).
* Engine: the ECO route's detours (net3610) and the long clock leaf net at
  TT.
* Top: the ECO round's second route attempt and the shorts that it left
  in the station areas, then the clock targets (taps at FF, latest flop,
  skew) and the input s_axis_tvalid.
