Notch share and clock pin skew
==============================

Two targets were weaker in the flow than the requirements ask. The notch
was whatever the partition slots left, and the crossing between ``clk`` and
``s_axil_aclk`` was timed for no skew between the two pins.

Notch
-----

The floorplan took the notch corner from the table's east edge and the
taller of the table and an engine, with no target. In the build of record
the notch was 212.544 x 146.88 um of a 435.888 x 336.96 um box (21.3%). On
today's partitions (engine 94.608 x 136.08 um, table 208.224 x 138.24 um,
from the floorplan stage of the partition builds started at commit 9a51e3d)
the same script gives 23.03%, which the check now fails::

    FAIL pse_tile: notch: 23.03% of the bounding box, against 25% within 0.5%

The notch's width is fixed by the south arm (table, channel, E0, channel,
E1), so only its height can change. E0 and E1 now stand on the south strip,
and the table with E2 and E3 rises until the notch reaches its share. Raising
E0 and E1 instead would lift the notch's floor with them, and the box would
have to grow by about twice as much::

    outline: box 435.89 x 332.64 um, notch 212.54 x 170.64 um at (223.34, 162.00), 25.01% of the box, table 21.60 um up
    ok   pse_tile: notch: 1 boxes, 25.01% of the bounding box, empty and blocked
    ok   pse_tile: channels: 5 channels, widest 11.66 um

==================  ======================  ======================  ======================
figure              build of record         script before           script now
==================  ======================  ======================  ======================
box                 435.888 x 336.96 um     435.888 x 311.04 um     435.888 x 332.64 um
box area            146,877 um2             135,578 um2             144,994 um2
notch               212.544 x 146.88 um     212.544 x 146.88 um     212.544 x 170.64 um
share of the box    21.3%                   23.03%                  25.01%
strip under table   21.6 um                 21.6 um                 43.2 um
strip under E0, E1  41.04 um                21.6 um                 21.6 um
==================  ======================  ======================  ======================

Both checks above ran on the floorplan stage alone (runs fp-notch-old-1
and tile-fp-notch-1), so the other items of those lines (unplaced cells,
scan flops) were not judged. The new outline has not been placed or
routed. The grid stage's feed points changed with the outline, and the
sign-off configuration was updated to match.

Clock pin skew
--------------

``scripts/crossing_paths.tcl`` reads the synthesized top with the
partitions as black boxes, ideal clocks and no wires, and lists the paths
between the two clocks with the constraints of the top (run cross-skew-1)::

    FF clk -> s_axil_aclk: 40 endpoints, shortest paths 51.9 to 87.7 ps, hold slack -16.2 ps, setup slack 765.4 ps
    FF s_axil_aclk -> clk: 86 endpoints, shortest paths 38.3 to 83.9 ps, hold slack -30.0 ps, setup slack 755.5 ps
    SS clk -> s_axil_aclk: 40 endpoints, shortest paths 90.3 to 157.3 ps, hold slack 29.1 ps, setup slack 650.0 ps
    SS s_axil_aclk -> clk: 86 endpoints, shortest paths 70.6 to 147.6 ps, hold slack 2.3 ps, setup slack 635.7 ps

These are with 50 ps of pin skew added to the uncertainty each way (80 ps
setup, 60 ps hold). Setup keeps over 600 ps, and at FF the shortest
crossing paths need up to 30 ps more delay, which one delay cell gives. The
figures rest on the synthesized netlist and are estimates. The script
failed as it should on a missing netlist (``NETLIST=/nonexistent``).

Trial on the rebuilt engine
---------------------------

The top was run through its repair at global route on the new outline
with the rebuilt engine's final views and views of the table written from
its tree stage (run tile-notch-trial-1), since the table's ECO round had
not ended. The table's views rest on placement parasitics, so every figure
here is an estimate.

====================================  ==================================
figure                                trial on the new outline
====================================  ==================================
taps at the tree stage, SS            190.3 to 200.3 ps (10.0 ps apart)
hold before repair                    -183.5 ps, crossing -84 ps
repair round 2, setup and hold        -37.6 ps, +7.3 ps
crossing hold at FF after repair      +10.6 ps and +10.9 ps
hold cells added by the repair        1,869
====================================  ==================================

The crossing meets hold with the 50 ps of pin skew on global-route
parasitics. The stage's last report printed a setup slack of -92.1 ps
against the -37.6 ps of its second round. Its log shows why: the stage
restores the H-tree's own routes after the repair, the restore failed on
``clk_htree_north_2`` (GRT-0263, ``leaf_pad_north_8/A`` not covered, since
legalization had moved that pad), and the timer then had no route to that
pin (EST-0026). The report therefore reads the clock of the registers
behind that pad, the collector slots of E2 and E3, about 190 ps early
(219.9 ps against 410.9 ps at SS). This was read from the log and not
probed. The database keeps the repair's own guides for that net, which the
detailed route reads.

Top on the partitions' final views
----------------------------------

The top was then built with ``make gds-tile`` (10 threads) on the rebuilt
engine's final views and the table's final views from its second ECO round
(runs tile-s17-1 and tile-s17-2). The notch was 25.01% of the box, as in
the floorplan trial.

====================================  ==================================
figure                                tile-s17-1 and tile-s17-2
====================================  ==================================
taps at the tree stage, SS            190.0 to 200.3 ps (10.3 ps apart)
tree stage setup and hold             -77.6 ps, -148.8 ps
global route                          33 extra iterations, 0 overflow
wire at global route                  720,430 um (604,290 in the trial)
global route setup and hold           +192.8 ps, -183.5 ps
repair round 1, setup and hold        -318.9 ps, -27.4 ps
repair round 2, setup and hold        -2186.8 ps, +9.8 ps
hold cells added by the repair        2,744
stage's last report, setup and hold   -97.0 ps, -121.1 ps
====================================  ==================================

The final abstracts block M1 to M5 over both partitions, where the
trial's table view from the tree stage blocked nothing, so the top's
routes have only M6 and M7 over the partitions: the global router had
815,773 tracks' worth of M2 against 1,089,183, needed 33 overflow
iterations (about 70 minutes) and laid 19% more wire. On those routes
``repair_design`` put 13 BUFx12f buffers over the table and in channels,
beyond the placer's default reach, and stopped (DPL-0036). The stage now
lets the round's own legalization place them (4163f1b). Round 2's setup
of -2186.8 ps followed a repair that removed 65 buffers and ended on
``u_engine2/pkt_data[229]``; it was not traced. The last report's -97.0
and -121.1 ps come from the same failed restore of ``clk_htree_north_2``
as in the trial.

The congestion picture of the global route (``runs/img/pse_tile_congestion.png``,
run tile-s17-1) shows the stacked channel between the table and E2 and E3
and the channel between the table and E0 at 90 to 100% of their tracks
along most of their length, with the routes of the south strip.

The tree stage gave no pads to the gates of E2's two collector slots and
E3's second, whose registers already arrive at a mean of 600 to 609 ps
(up to 677 ps) against the leaf target of 516 ps, so their scan hops carry
the largest hold misses before the repair.

A probe on the repaired database, with placement parasitics and the top's
constraints (run cross-skew-s17-2, a scratch script, estimate), reads the
crossing's hold at FF with the 60 ps of hold uncertainty at +5.0 ps from
``clk`` to ``s_axil_aclk`` (41 endpoints) and +11.9 ps the other way (87
endpoints), and its setup at +93.0 ps or more at SS.

Detailed route on the new outline
---------------------------------

The repaired database of tile-s17-2 was routed with the route stage of the
flow at 12 threads (run tile-s18-route-1). The markers fell slowly, and
from the third pass each pass took 13 to 18 minutes with about four cores
busy, so the run was stopped in its sixth pass; the top of record went from
9,855 markers to none in 16 passes (run tile-route-11).

=====  =======  ===========
pass   markers  minutes
=====  =======  ===========
0      22,951   13
1      13,176   14
2      11,599   7
3      8,530    17
4      7,580    17
5      6,964    18
=====  =======  ===========

The same database routed again to the end of its second pass, for the
marker report (run tile-s18-route-2), puts 12,975 of its 13,176 markers
in the top's own area. The stacked channel between the table and E2 and
E3 holds 5,906 of them, 3,672 in x = 120 to 140 um under E3's west end,
where E2's and E3's result, configuration and scan pins face each other
across the gap between the two engines and E3's stations begin. The
channel between the table and E0, with the south strip below E0's west
edge, holds 3,283. M2 to M4 carry 9,900 of them, mostly end-of-line
keep-outs and shorts, which points at pin access among dense cells rather
than at the tracks over the partitions.

Probes on the tree stage's and the repair stage's databases (runs
channels-s18-1 and hold-src-s18-1, scratch scripts) count the cells in
those channels. Under E3 the channel's 1,022 um2 hold 290.1 um2 of cells
after the tree stage, mostly E3's 654 station flops, and 357.1 um2 after
the repair, which put 638 of its 2,744 hold cells there. Of those, 626 end
on station flops, and the chains start at the partitions' outputs into
E3's stations: the table's ``rsp_data`` (259), E3's ``res_data`` (242)
and E3's lookup requests (44). These are the hold floors that the budgets
row of the pending list names at E3's return station, now met by hold
cells in the densest part of the channel. The next layout pass should
meet them at their cause, in the stations' clock or the partitions'
output budgets, before it routes the top again.

The top was then built again, stage by stage from the floorplan to the
repair, on the table's views of table-s18-1 (run tile-s18-1). Floorplan,
placement and tree stage came out as in tile-s17-1; the global route
needed 34 extra iterations; the repair added 2,036 hold buffers and ended
its rounds at -518.5 ps of setup and +7.6 ps of hold, and the same failed
restore of ``clk_htree_north_2`` leaves its last report at -69.5 ps and
-111.3 ps. It was not routed.

A probe on that global route (run station-hold-s18-1, a scratch script)
times hold into the 654 station flops under E3 before the repair: 76 miss
at FF, the worst by 29.3 ps from E3's ``lkp_req_valid``. E3's clock pin is
reached at 98.7 ps and the output leaves 205.8 ps later, at 304.5 ps,
while the station's clock arrives at 323.4 ps, behind the north leaf's
nine BUFx4 pads. The tree stage aims the north leaf 29.8 ps after the
other leaves at SS (545.8 against 516.0 ps), for the M5 estimate on its
way from the H-tree. That offset, and pads that scale with the corner
unlike the partitions' own trees, make the stations under E3 capture late
at FF, and the hold repair fills the channel there.

No top on the new outline has been routed or signed off, so the crossing
has not been timed with the 50 ps on a routed top.

Collector slots and the leaves' target
--------------------------------------

Probes on tile-s18-1's global route, one corner loaded at a time (runs
leaf-arrivals-s19-1, hold-shift-s19-1 and slot-clock-s19-1, scratch
scripts), split its hold misses by cause. The largest were not at the
stations: the collector's slot registers of E2 (both slots) and of E3's
second slot lay strung over up to 213 x 193 um between their engine's
pins and the collector, behind clock gates that stood in the stacked
channel with no pads, and at FF their clock came 938.5 ps after the edge
with 880 ps of slew, which left hold from E2's results 583.6 ps short.
Apart from those, the global route read the taps 14 ps earlier than the
H-tree estimate and the leaves 13 to 33 ps later than the M5 estimate,
so that the top's registers stood about 40 ps after the partitions' flop
mean; every path from the top's registers into the partitions kept at
least 97.7 ps of hold at FF.

The flow now gathers a slot whose registers span more than 100 um, with
its gate, in the band under the table beside the collector after global
placement, and aims every leaf, gate and the configuration clock 40 ps
before the partitions' flop mean. A build with both changes from
tile-s18-1's floorplan (run tile-s19-1) gave every slot gate 9 pads and
its registers a spread of 1.6 to 3.9 ps at the tree stage. Its global route
ended with no overflow and hold at -106.1 ps instead of -183.5 ps, but it
took 2 hours 18 minutes instead of 1 hour 12 minutes, for 8% more wire.
The repair's first round then needed 1,243 hold buffers instead of 1,998
and ended at -163.8 ps of setup instead of -518.5 ps and -1.0 ps of hold
instead of -11.5 ps. Its second round stopped inside the incremental
global route on GRT-0228, an edge whose usage read 65535, and wrote no
database, so this build was not routed either.

Two trials raised the stacked channel while keeping the box and the notch
(the table then sits lower and the band under it is shallower). At 12.96
um (run tile-s19-b-1) the global route had not cleared its overflow after
74 extra iterations and was stopped. At 15.12 um (run tile-s19-c-1) the
H-tree stage found no sites for the table's branch to its lowered tap.
Neither change is in the flow.

A count of the cells in the stacked channel on tile-s19-1's tree stage
(run channels-s19-1, a scratch script) finds 636 BUFx12 and BUFx12f
long-wire repeaters of the placement's repair there, 162 of its 498 um2 of
cells, on E2's packet and result buses and on chains of nets that cross
the table; between x = 95 and 140 um, where E2's east end and E3's west
end meet, they are 94 of 208 um2. Those repeaters, not
the hold cells, are now the largest share of that channel.
