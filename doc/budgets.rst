Partition timing budgets
========================

The tile is timed in two levels. Each partition (``pse_engine``,
``pse_table``) is closed alone against its own constraints, and the top
sees it through its timing views. Every path between partitions runs from
a register in one partition, over top wiring and at most one top station,
into a register in the other, because partition inputs are registered
before any logic and outputs leave straight from registers. The partition
constraints split each such path into three shares of the 1,000 ps cycle:
the launching partition, the top and the capturing partition.

This note gives the budgets, measures the routed top against them on the
build of record (tile-keepout-2 with engine-sizing-2 and
table-hold-loads-2), and says where they do not follow the layout. Every
timing figure rests on the SRAMs' typical-only views and is an estimate.

Budgets
-------

Both partition types carry the same figures (``flow/sdc/pse_engine.sdc``
and ``flow/sdc/pse_table.sdc``). Times are in ps.

========================================  ======  ======
item                                      max     min
========================================  ======  ======
input delay, every data port              600     -30
output delay, every data port             700     0
scan ports in ``scan_shift``              2500    -30, 0
setup and hold uncertainty                30      10
cell and net derate                       5%      5%
SRAM cell derate                          10%     10%
========================================  ======  ======

The ``rst`` input has the ordinary input budget. In ``func`` the scan ports
take the data budgets, and the top's paths into the partitions' scan pins
are false.

Each partition checks its share against the cycle less the uncertainty,
and the flat path is checked once against the same cycle, so the top keeps
what the two partitions do not take:

==================  ==========================  =====
share               from the constraints        ps
==================  ==========================  =====
launching           1000 - 700 - 30             270
top                 700 + 600 - 1000 + 30       330
capturing           1000 - 600 - 30             370
==================  ==========================  =====

For hold the launching partition guarantees that its output does not
change before 10 ps after its reference, and the capturing one meets hold
with data that arrives 30 ps before its own. Between two partitions the
top must therefore keep the capture reference no more than 40 ps, plus the
top's own minimum delay, after the launch reference.

References
----------

A budget counts from the partition's reference register, the register
nearest the mean clock arrival that ``at_mean_arrival`` picks at each
corner. We measured in each partition's own session, on its final database
with its sign-off SPEF, how the budgets are applied:

* The input delay and the output required time both count from the late
  arrival of the reference at setup, and from its early arrival at hold.
* No port path gets CRPR between the reference and its own register
  (0.0 ps on every port at SS and FF).

In the top each partition's reference is therefore its tap arrival plus
the reference's arrival inside the partition. The references are listed
with the hop table below.

In the own runs ``clk`` is driven by the SDC's BUFx2, as every input is,
while in the tile a tap buffer drives it. The views, written with ``clk``
undriven, give the clock tree latency in the last column, which at SS is
47.2 ps less than the engine's reference and 16.5 ps less than the table's.
The flat timing below shows that the tile follows the views, so this
difference falls outside every budget.

Floorplan
---------

The built floorplan is read from ``build/pse_tile/6_final.odb`` of the build
of record. The flow has since changed the outline so that the notch is a
quarter of the box (*Dolly-PSE specification*, Floorplan), and the slots
below move with it. The die of record is
435.888 x 336.96 um with a core margin of 2.16 um. The notch at the
north-east corner is 212.544 x 146.88 um, from x = 223.344 and y = 190.08 um
to the die's corner. The engine is 94.608 x 136.08 um and the table
208.224 x 164.16 um.

==========  ======  ======================================  ==========================================
instance    orient  box (um)                                neighbours
==========  ======  ======================================  ==========================================
u_table     R0      (12.960, 23.760) (221.184, 187.920)     west strip 10.8, south strip 21.6
u_engine0   MY      (232.824, 43.200) (327.432, 179.280)    table across 11.640, strip under it 41.04
u_engine1   MY      (339.096, 43.200) (433.704, 179.280)    E0 across 11.664, station fence below
u_engine2   R0      (12.960, 198.720) (107.568, 334.800)    table below across 10.800
u_engine3   R0      (119.232, 198.720) (213.840, 334.800)   E2 across 11.664, station fence below
==========  ======  ======================================  ==========================================

E1's stations are fenced in the south strip under it and E3's in the
channel between the table and E3, and they carry every path of a far
engine to the table and the top logic. E0 and E1 are mirrored about their
vertical axis and E2 and E3 are not, so each engine budget below holds for
both placements.

Hops on the routed top
----------------------

``make hop-table`` writes the table below (``doc/hop_delays.inc``). It
times the routed top with its sign-off SPEF and the partitions' final
views, one session a corner, after a session on each partition's own
database for its references (scripts ``partition_reference.tcl``,
``hop_delays.tcl`` and ``hop_table.py``). A hop is the set of worst paths,
one per endpoint, from the registers of one group to those of another,
where a group is a partition or the top's own registers. Paths to and from
the scan ports are left out, and so are those of ``s_axil_aclk``. The
figures below are those of run hop-table-2 (commit 22e9da5).

=============  ==============================================================================
column         content
=============  ==============================================================================
ends           endpoints of the hop
delay          largest delay in the top at SS from the launching pin to the capturing
               pin or register, and for a hop from the top the latest arrival at the
               partition pin after the partition's reference (a)
setup          worst setup margin at SS left by the budgets: the launching partition at
               the latest its output budget allows, the capturing one at the earliest its
               input budget allows (a top register at its own required time), with the
               top's tap arrivals and CRPR
hold SS, FF    worst hold margin left by the budgets at each corner, with the early launch
               and the late capture
views          worst setup slack of the top's own timing through the views at SS, as
               sign-off reads it
composed       the setup margin plus the own runs' slack on the two ports: the flat slack
               that the budgets predict
flat           worst setup slack between the same groups in flat timing (flat-final-10)
=============  ==============================================================================

.. include:: hop_delays.inc

Setup
~~~~~

Every hop leaves setup margin under the budgets except one. E0's
configuration returns (``cfg_ack``, ``cfg_rdata``) run 635.7 ps through the
top to the bridge's ``ack`` register in the west strip, so an engine that
used its whole 270 ps share would miss by 49.9 ps. The engine's own run
leaves 127.3 ps on ``cfg_ack``, and the top's own timing passes at
+170.8 ps, so the hop holds only because E0 is faster than its budget.
The next tightest is the top's ``cfg_wdata`` into E0, 577.2 ps after E0's
reference against 600.

Hold
~~~~

The budgets' hold floor is thin wherever the top adds little delay. The
table's returns to E3's station reach their registers at the table's north
edge in 0.0 ps of top delay, and the budgets leave -72.4 ps at SS and
-45.9 ps at FF. E1's ``buf_release`` to the top leaves -2.0 ps at FF, E3's
+5.7 ps and E0's +7.7 ps. The top's own hold check through the views passes
on all of them (+57.9 ps on the E3 returns at SS), because the partitions'
real clock-to-output is far above the 10 ps that ``output_min 0``
guarantees. Hold at each boundary therefore rests on the partitions' views
and on flat timing, and not on the budgets.

=============================  ===========  ===========  ==============
boundary                       budget SS    budget FF    flat FF
=============================  ===========  ===========  ==============
table to E0                    17.9         61.5         165.4
table to E2                    17.9         39.4         153.2
E0 to table                    44.3         15.7         96.8
E2 to table                    53.3         36.2         92.7
table to top (E3's returns)    -72.4        -45.9        31.8
E0 to top                      30.2         7.7          23.5
E1 to top                      18.1         -2.0         40.7
E2 to top                      61.6         50.0         67.1
E3 to top                      31.6         5.7          36.8
top to table                   111.9        51.7         97.4
top to E0                      89.9         66.1         131.8
top to E1                      62.9         47.2         81.2
top to E2                      112.2        69.1         127.2
top to E3                      73.0         53.3         95.7
=============================  ===========  ===========  ==============

All margins are in ps, at each corner with the SDC's 5% derate on both
sides and CRPR from the H-tree's common stages. The budget columns take the
worst class of each pair (run hop-table-2), and the flat column is the
worst hold between the two groups at FF (flat-final-10).

Flat timing
-----------

The flat run (flat-final-10, ``scripts/flat_timing.tcl``) joins the three
levels' netlists and sign-off SPEF on the partition pins and times the
whole tile at each corner and mode. In ``func`` at SS it reads -21.0 ps,
on E0's scan-out path from ``u_engine0/cfg_wdata_q[28]`` to the port
``scan_out[16]`` through the top's repeaters, which is not a hop between
registers. Between the groups it reads top to E0 -7.2 ps, top to E2
+2.7 ps, top to the table +117.7 ps, table to E0 +266.6 ps and table to E2
+301.5 ps. Hold passes at FF, worst +9.2 ps.

The flat slack does not equal the composed figure. Into an engine the flat
run reads 51 to 102 ps less (top to E0 -7.2 against +65.5, top to E2 +2.7
against +105.0, table to E0 +266.6 against +333.6), and out of an engine
it reads 45 to 100 ps more (E0 to the top +164.2 against +77.4, E2 to the
top +281.7 against +202.6, E0 to the table +431.2 against +378.4). A flat
session of our own at SS (flat-probe-2, the flat run's inputs with a
report of each partition's reference register) found two causes on the
worst path into E0, from the top's ``cfg_wdata[15]`` register to
``u_engine0/cfg_wdata_q[15]``:

* The engine's clock arrives earlier in the tile than in its own run. From
  the tap buffer's output to the reference register it takes 313.5 ps in
  E0 and 313.4 ps in E2, against 356.3 ps in the engine's own run, whose
  ``clk`` port the SDC drives with a BUFx2. The table's takes 332.0 ps
  against 351.6 ps. The capture register of this path is 38.5 ps earlier
  after the tap than in the own run.
* The engine's first input cell is slower. The path enters E0 through
  three HB4xp67 delay cells, and the first, with the top's wire in front
  of it, takes 107 ps from the pin where the own run, with a BUFx2 at the
  port, takes 85 ps.

The two account for about 60 of the 72.7 ps between the composed and the
flat figure on this path. Out of an engine the earlier clock works the
other way and the flat run gains. The views themselves follow the tile:
their clock tree latency (309.1 ps for the engine at SS) is within 4.4 ps
of the latency that the flat session found. The split holds with margin on
every hop between the table and the engines, and does not hold on the
top's paths into E0 and E2, which the budgets call safe by 22.8 and 58.2 ps
and flat timing reads at -7.2 and +2.7 ps.

Where the budgets do not follow the layout
-------------------------------------------

* The table's returns to E2 and E3 miss their output budget by up to
  -176.7 ps in the table's own run (``rsp_data[881]``, signoff-table-18),
  while the top needs 1.8 ps to E2, whose pins face the table's north
  edge across the 10.8 um channel, and 82.3 ps to E3's station. Flat
  timing meets table to E2 by +301.5 ps. The 270/330 split suits a hop
  with a long top route. These returns run up to 297 um inside the table
  behind placement buffers (table-hold-loads-2) and get 270 ps there, while
  the top keeps 330 ps for at most 82.3 ps of its own delay.
* The table's input ``req_valid[3]`` misses by -170.9 ps in its own run,
  while E3's request station reaches the table 226.7 ps after its
  reference against the 600 ps budget.
* E0's configuration returns need 635.7 ps in the top, more than the top's
  share leaves after a full 270 ps in the engine.
* The hold floor of 40 ps does not cover a top register beside the
  launching partition's pins (E3's return station, E1's and E3's
  ``buf_release``).
* The references in the own runs come about 43 ps (engine) and 20 ps
  (table) later than in the tile (flat-probe-2), so every input budget of
  the engine is some 43 ps looser than the tile allows, and its first input
  cells are timed with a sharper slew than the top delivers.

Proposed budgets
----------------

We propose these changes to the partition constraints. None is made here,
and the margins are this build's figures shifted by the change, not the
result of a run. The misses of the table's own run fall on the ports of E2
and E3 only (55 outputs, 54 of them E3's, and 6 inputs, 5 of them E3's),
so the changes keep to those ports.

=====================================  =========  =========  ===================================
ports                                  now        proposed   effect on this build (ps)
=====================================  =========  =========  ===================================
table ``rsp_valid[3:2]``,              output     output     table's own -176.7 (E3) and -5.0
``rsp_data[1023:512]``                 700        450        (E2) become +73.3 and +245.0, top
                                                             margin to E2 +88.7, to E3's
                                                             station +296.1
table ``req_valid[3]``,                input 600  input 400  own -170.9 becomes +29.1, top
``req_group[39:30]``                                         margin from E3's station +173.3
table ``req_valid[2]``,                input 600  input 550  own -3.5 becomes +46.5, top
``req_group[29:20]``                                         margin from E2 +211.4
engine ``cfg_ack``, ``cfg_rdata``      output     output     E0 to top -49.9 becomes +50.1,
                                       700        800        engine's own +127.3 becomes +27.3
engine clock port                      BUFx2      tap's      references move by about 43 ps,
                                       drive      drive      so the budgets see the tile's clock
output minimum, both types             0          50         hold floor 90 ps, E3's returns
                                                             -72.4 becomes -22.4 and still needs
                                                             delay in the top
=====================================  =========  =========  ===================================

The margins into E2 count from the engine's reference in its own run. With
its clock as it arrives in the tile, about 43 ps sooner, the top's margin
to E2 after the first change is some 45 ps, which is why we stop at 450
and not lower. The last two rows need a run before their effect is known:
a clock port driven as the tap drives it changes every internal latency,
and a larger output minimum moves hold buffers from the top into the
partitions. At FF the engine's earliest output now changes 54.4 ps after
its reference and the table's 44.4 ps, against the 60 ps that a minimum of
50 asks (run hop-table-2, the partitions' own sessions).
