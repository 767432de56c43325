Dolly-PSE integration notes
===========================

Dolly-PSE is delivered as one hard macro with an L-shaped outline, and the
processor carries sixteen copies. Inside, the tile holds four engine
partitions, one table partition and the top logic. It is not signed off:
every level ends SIGNOFF OPEN, and the items that the chip team inherits
are listed at the end of this note. The ports and their behaviour are in
*Dolly-PSE interface*. Figures below come from the build of record
(tile-keepout-2 on engine-sizing-2 and table-hold-loads-2) and name the run
that measured them. Every timing figure rests on the SRAMs' typical-only
views and is an estimate.

Hand-off views
--------------

``make -j4 handoff`` writes the views below into ``build/handoff``
(``HANDOFF_DIR`` moves it) from the routed databases and sign-off runs in
``build``, and ``HANDOFF_RUN`` names the run in the manifest. The rules
read their inputs through a content stamp and never start a stage of the
flow, and its work files go to ``build/handoff-work``. A run from the
routed databases takes about 13 minutes with ``make -j4`` (run handoff-5).

=============================  =======  ==================================================  ====================
file                           format   content                                             made by
=============================  =======  ==================================================  ====================
``pse_tile.gds``               GDS      the stream that sign-off judged, partitions merged  tile-keepout-2
``pse_tile.lef``               LEF      L outline, pins, obstructions, VDD and VSS on M9    ``make handoff``
``pse_tile_CORNER.lib``        Liberty  timing model at SS, TT and FF                       ``make handoff``
``pse_tile_CORNER_early.lib``  Liberty  the same with early output arcs, for hold           ``make handoff``
``netlist/LEVEL.v``            Verilog  final netlist of each level, scan stitched          the level's run
``spef/LEVEL_CORNER.spef``     SPEF     each level's sign-off extraction at each corner     the level's sign-off
``sdc/LEVEL.sdc``              SDC      each level's constraints for both modes             ``make handoff``
``sdc/pse_tile.MODE.sdc``      SDC      the top's constraints as the timer holds them       ``make handoff``
``budgets.rst``                RST      *Partition timing budgets*                          ``make handoff``
``manifest.tsv``               text     size, sha256, run and commit of every file          ``make handoff``
=============================  =======  ==================================================  ====================

The runs of the copied files are in ``flow/handoff/runs.tsv``. The
level constraints pick their mode from ``SIGNOFF_MODE`` and count their
port budgets from the mean clock arrival through the sign-off command's
SDC helper. The two ``pse_tile`` files per mode are written from the SS
session with that helper already resolved, so they read without it.

Abstract
--------

The abstract is written from the routed top by ``flow/handoff/abstract.py``
and not by ``write_abstract_lef``, which covers the bounding box on every
layer, notch included, and writes the supply pins as whole M9 straps.

* ``SIZE`` is the bounding box (435.888 x 336.96 um). The L is given as
  obstructions on every routing and cut layer from M1 to M9, as a polygon
  where the layer has no pin.
* The kit's technology LEF has its ``OVERLAP`` layer commented out, and a
  LEF reader without it drops the rest of the block. ``HANDOFF_OVERLAP=1``
  adds the outline on ``OVERLAP`` for a parent whose technology defines it.
* Every port is a pin of the routed database, on its edge and layer
  (south on M5, west on M4). On those layers the obstruction stops one
  track pitch short of each pin, so that the parent's router can reach it.
* VDD and VSS are pins at the feed points that sign-off assumes, one
  1.6 um square of the M9 strap at each (64 for VDD, 79 for VSS). The rest
  of M9 is obstruction. V9 and Pad are left free for the parent's grid.
* The symmetry is ``Y``, for R0 and the mirror about the vertical axis.
* No antenna figures are written.

Timing model
------------

Each corner is written in an openroad session of its own, because with
several corners loaded the fast view takes the slow clock-to-output and
hides hold at the next level. The session reads the routed top, the
partitions' Liberty views (as the top's sign-off does), the top's sign-off
SPEF and ``flow/sdc/pse_tile.sdc`` with its clocks undriven, and calls
``write_timing_model`` once in ``func`` and once in ``scan_shift``.
``flow/handoff/finish_model.py`` then makes one model of the two:

* The ``scan_in`` pins take their ``scan_shift`` arcs. In ``func`` the 48
  chains into the partitions are false paths and have no arcs. The
  ``scan_out`` arcs are the same in both modes. ``scan_en`` is held by
  case analysis in both modes and has no arc, so the processor must hold
  it steady while the chains shift.
* The output arcs and their slews are written from the arrivals that the
  model session reads at each output at ten loads from 0 to 369 fF,
  without derates, and the output pins' capacitance is zero. The arcs of
  ``write_timing_model`` scale through the last driver's table and leave
  out the wire from it to the pin (19 ps at SS on ``scan_out[7]``, runs
  path-reports-1 and check-1), and they counted the constraints' 10 fF as well as the
  parent's load (28 ps at SS on ``m_result_data[0]``, run load-probe-1).
* ``write_timing_model`` sets the derates aside, and a parent's derate
  reaches the model's delay arcs but never its checks. Each setup and hold
  arc therefore carries the tile's own 5% derate, measured by
  ``flow/handoff/margins.tcl`` from every input with and without it
  (33 ps at SS on the median input, run handoff-5). The delay arcs stay
  underated, and the processor must derate the tile's instance by 0.95
  early and 1.05 late, as the tile's sign-off does.
* The resets are bound by ``set_max_delay -ignore_clock_latency 500``.
  Their setup arc is the derated path and recovery time alone (43 to
  49 ps at SS, run handoff-5), and the processor must keep the same bound
  from its reset source.
* The clock tree arcs carry the insertion with the partitions' own trees
  counted in. The model's own minimum was the table's clock pin alone.
* VDD and VSS are supply pins.
* The early view moves each output arc down by the tile's spread between
  its late and early arrival at that output (6 to 24 ps at SS, 4 to 13 ps
  at FF, run handoff-5). A parent reads it as its hold library
  (``read_liberty -min``). The single table of an arc holds only the late
  arrival.

The models carry no clock uncertainty, which the processor adds. Their
check arcs are scalar and hold for a ``BUFx2_ASAP7_75t_L`` driving the
input, whose delay they include. A parent that times its own driver
counts that delay twice, about 3 ps on an ordinary input and 13 ps on
``scan_in[5]``, whose port net is long (run check-3). Clock insertion,
underated, at each corner (run handoff-5):

======  ===============  ==========================  ========================
corner  clock            earliest sink, rise / fall  latest sink, rise / fall
======  ===============  ==========================  ========================
SS      ``clk``          353.0 / 381.7 ps            592.7 / 658.6 ps
SS      ``s_axil_aclk``  452.7 / 531.7 ps            472.0 / 550.2 ps
TT      ``clk``          273.9 / 289.9 ps            466.4 / 504.0 ps
TT      ``s_axil_aclk``  337.9 / 367.0 ps            353.0 / 381.8 ps
FF      ``clk``          225.2 / 234.5 ps            392.3 / 417.0 ps
FF      ``s_axil_aclk``  268.9 / 278.7 ps            282.0 / 291.9 ps
======  ===============  ==========================  ========================

These figures and every figure of the models rest on the SRAMs'
typical-only timing views, so they are estimates.

Checks of the views
-------------------

``make check-handoff`` runs three checks on what ``make handoff`` wrote,
and ``make check-handoff-bad`` shows each of them failing on a broken
copy.

* ``check-handoff-lef`` reads the abstract on the kit's technology LEF and
  compares it with the routed database: size, outline and notch, the
  layers in use and their cover, every pin's shapes, edge and layer, and
  each feed point against the supply pins and straps.
* ``check-handoff-lib`` places each model as a macro in a parent netlist
  that only wires its ports out and times it in OpenSTA at SS and FF, in
  both modes, with the early view for hold. The same port constraints
  (``tests/cases/handoff/ports.sdc``, each port timed from its clock's edge
  at the pin) are applied to the flat netlist of the three levels with
  their sign-off SPEF joined. The slack at each port and edge must agree
  within 10 ps, the tile's hold uncertainty. ``check-handoff-flat`` writes
  the flat slacks (about 7 minutes and 6.3 GB a corner, run flat-2) and is
  kept between runs.
* ``check-handoff-manifest`` hashes every file against the manifest and
  checks each run and commit.

Every port but the scan ports agrees within 8.7 ps at SS and 4.3 ps at
FF, the outputs within 0.1 ps (run check-3 on handoff-5). The check fails
on the scan ports that cross a partition, up to 60.2 ps optimistic on
``scan_in`` in ``scan_shift`` and 10.8 ps on the hold of some
``scan_out`` at SS. Both come from the partitions' views, which the top's
sign-off reads too. Their setup arcs are scalar, taken at the slew of
their own input driver, while the top drives some ``scan_in`` pins of the
engines with a slew near 180 ps (run path-reports-1). Their output arcs
hold the late arrival only, so the early view cannot see the spread
inside a partition. The scan ports keep hundreds of ps of margin in both
modes, and the processor should time them with that error in mind. The
typical views are not compared with flat timing.

Outline and notch
-----------------

The flow now gives a die of 435.888 x 332.64 um with a notch at the
north-east corner of 212.544 x 170.64 um, from x = 223.344 um and y =
162.0 um to the die's corner, which is 25.01% of the box and holds the
cluster's cache slice (run tile-fp-notch-1). No top has been built on this
outline yet. The pin map and the other figures in this note are from the
build of record, whose die is 435.888 x 336.96 um with a notch of 212.544
x 146.88 um (21.3% of the box, short of a quarter).

In the top's database the notch carries a hard placement blockage and an
obstruction on every layer from the wells to the pad layer, and it holds
no cell, no signal wire and no supply shape. The standard cells stop
2.16 um short of the notch edges and the M5 to M7 and M9 supply straps 1.0
to 1.1 um short. Signal wires come closer: the top's M2 and M3 wires in the
corner between the table, E0 and the notch run along the notch's south
edge, with their centre lines 0.045 um below it (``g_path[3].g_far.u_result_station.out_data[36]`` at
x = 225.4 um). The processor may place and route anything in the notch on
any layer, keeping the technology's spacing to the notch edges as it would
to any macro's obstruction. No pin lies on a notch edge. A tool that treats
a macro's bounding box as occupied must be told that the notch is free.

The tile is placed in R0 or mirrored about its vertical axis, which moves
the notch to the north-west. It is never rotated, because its cells,
wires and edge pins keep the fixed layer directions of the technology. The
tile routes signals on M2 to M7 and uses M8 and M9 for its power mesh. The
processor routes no signal over the tile.

Pin map
-------

All signal pins are on the south edge (M5) and the west edge (M4), as
read from ``build/pse_tile/6_final.odb``. Positions are the pin centres
along the edge, in um from the south-west corner.

========  =====  ===============================  ===================
edge      layer  ports                            span (um)
========  =====  ===============================  ===================
south     M5     ``s_axis_tdata[255:0]``          x 17.772 to 183.516
south     M5     ``s_axis_tkeep[31:0]``           x 184.140 to 204.300
south     M5     ``s_axis_tlast``,                x 208.140 to 212.508
                 ``s_axis_tvalid``,
                 ``s_axis_tready``
south     M5     ``clk``                          x 217.932
south     M5     ``m_result_ready``,              x 223.932 to 227.196
                 ``m_result_valid``
south     M5     ``m_result_data[63:0]``          x 231.420 to 282.924
west      M4     ``rst_n``, ``s_axil_aclk``,      y 34.332 to 36.780
                 ``s_axil_aresetn``
west      M4     ``s_axil_*`` (107 pins)          y 38.028 to 167.820
west      M4     ``scan_en``                      y 185.916
west      M4     ``scan_in[55:0]``                y 187.116 to 252.684
west      M4     ``scan_out[55:0]``               y 253.884 to 319.452
north,    none
east,
notch
========  =====  ===============================  ===================

VDD and VSS are pins on the tile's M9 straps, 11 each.

Clock pins
----------

``clk`` (1.0 GHz) enters at the centre of the south edge and
``s_axil_aclk`` (500 MHz) on the west edge. The tile uses rising edges
only. The two clocks must arrive in phase at the pins, with every second
``clk`` edge on an ``s_axil_aclk`` edge, because the crossing between them
is timed as synchronous paths and has no synchronizer. The processor must
deliver the two clocks within 50 ps of each other at the pins, in either
order, at SS and at FF and in both modes, counting its derates on the
unshared parts of the two clock paths (*Dolly-PSE interface*, Ports). The
tile's timing and hold repair of the crossing paths take that skew, and
the processor cannot time these paths itself, since they lie inside the
tile and the timing model leaves them out. The processor's clock tree
report of the two pins' arrivals at SS and FF is the check.

The figures are from the tap-arrival report on the routed top with the
sign-off SPEF (run htree-report-2), from sign-off (signoff-tile-22) and
from flat timing (flat-final-10), late arrivals with the 5% derate unless
marked. The slew is at the pin's first buffer with the SDC's BUFx2 driving
the pin.

===============================================  ===============  ===============
figure                                           SS               FF
===============================================  ===============  ===============
``clk`` pin load                                 2.49 fF          2.94 fF
``clk`` slew at ``htree_root``                   19.7 ps          10.8 ps
H-tree taps (five partition pins)                214.7 to 226.5   121.4 to 147.7
H-tree tap outputs, flat (flat-probe-3)          205.3 to 219.9   112.3 to 140.2
top's ``clk`` registers (2,584)                  503.2 to 635.8   300.8 to 418.7
top's ``clk`` registers, mean                    549.3            336.2
``clk`` port registers, mean (sign-off)          515.2            316.1
every flop of the tile (19,327, flat)            494.9 to 635.8   292.7 to 418.7
``s_axil_aclk`` pin load                         6.84 fF          6.92 fF
``s_axil_aclk`` slew at its first buffer         50.3 ps          28.6 ps
``s_axil_aclk`` registers (90)                   514.1 to 525.6   298.4 to 307.7
``s_axil_aclk`` port registers, mean (sign-off)  489.6            285.4
===============================================  ===============  ===============

All figures except the loads and slews are in ps. At TT sign-off gives
389.6 ps for the ``clk`` port registers and 361.6 ps for ``s_axil_aclk``.
The Liberty views carry the measured latency, which the processor's tree
must balance against the logic that talks to the tile. The latest flop
(635.8 ps at SS) is a top register and is 35.8 ps over the 600 ps target.

In ``scan_shift`` both clocks run at 100 MHz with ``scan_en`` held at 1.
In functional mode ``scan_en`` must be 0.

Port timing
-----------

Every port is registered next to its pin, and every output comes straight
from a register. The budgets are the delay outside the tile, counted from
the mean clock arrival at the tile's port registers (the register nearest
the mean). The tile is timed with a ``BUFx2_ASAP7_75t_L`` driving each
input and 10 fF on each output. Minimum delays are 0 ps on both sides.

==================================  ================  ============  ============
ports                               clock             input         output
==================================  ================  ============  ============
``s_axis_*``, ``m_result_*``        ``clk``           450 ps        400 ps
``s_axil_*``                        ``s_axil_aclk``   1.0 ns        1.0 ns
``scan_in``, ``scan_out``           both, in          2.0 ns        2.0 ns
                                    ``scan_shift``
==================================  ================  ============  ============

``scan_en`` is held by case analysis in each mode and has no budget. In
``scan_shift`` the stream and result ports take 2.0 ns as well.
``rst_n`` and ``s_axil_aresetn`` have no clock. Each is bounded to its
synchronizer by 500 ps with the clock latency ignored, and has no hold
check.

Supply
------

The tile has one supply pair (VDD, VSS), no power domains and no
retention. The processor's grid must feed each rail on the tile's M9
straps where they cross the same rail's M8 straps, at points 40 um apart
in both directions: 64 points on VDD, at x and y = 32.16 + 40k um, and 79
on VSS, at x and y = 12.16 + 40k um, over the L. The grid stage lists them
(``build/pse_tile/power_sources.toml``), and the sign-off configuration
carries the same list.

Power and static drop come from the sign-off runs at the typical 0.70 V
supply on the workload's activity. Each rail carries the whole current in
a static analysis.

================  ==========  ==========  =====================  =====================  ===========================
level             power       current     VDD drop               VSS drop               run
================  ==========  ==========  =====================  =====================  ===========================
engine            13.43 mW    19.2 mA     0.26% (1.85 mV)        0.30% (2.09 mV)        signoff-engine-12
table             35.85 mW    51.2 mA     0.46% (3.21 mV)        0.58% (4.07 mV)        signoff-table-18
tile              95.11 mW    135.9 mA    4.62% (32.3 mV)        5.27% (36.9 mV)        signoff-tile-22
tile, spread      89.57 mW    128.0 mA    1.81%                  1.35%                  ir-tile-9
================  ==========  ==========  =====================  =====================  ===========================

The currents are the power over 0.70 V. The top's own cells draw 5.54 mW
(7.9 mA) of the tile's figure. The tile's sign-off drop draws each
partition's power at one node near its centre, so the table's 51 mA comes
up one via stack, and the command's figure is a ``tool:`` row on the open
list. The project's own check spreads each partition's power over 8 x 8
blocks of its area and reads 1.81% on VDD and 1.35% on VSS from the feed
points to the partition pins, without the top's own cells (estimate). The
budget is 0.5% in a partition and 2.0% at the top, 2.5% a rail in all, and
the drop in the processor's grid comes on top. The table's VSS drop
(0.58%) is over its 0.5%.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are active low and may be asynchronous to
the clocks. Each passes a two-stage synchronizer (``pse_sync``) in its own
domain and one distribution register (``pse_reset``), and leaves it as a
synchronous, active-high reset. The core reset reaches each partition's
entry register, and so its logic, four ``clk`` cycles after the
synchronizer samples it.

The processor must:

1. Keep both clocks running while either reset is low.
2. Hold ``rst_n`` low for at least 32 ``clk`` cycles and
   ``s_axil_aresetn`` low for at least 8 ``s_axil_aclk`` cycles.
3. Reset the AXI4-Lite master together with ``s_axil_aresetn``.

From ``rst_n`` falling, the stream ports go quiet within 8 ``clk`` cycles
and the AXI4-Lite ready signals are low within 16. Which open AXI4-Lite
transaction ends with SLVERR, and how soon, is stated once in
*Dolly-PSE interface*, Resets. ``s_axil_aresetn`` alone clears the
slave within 5 ``s_axil_aclk`` cycles. After either reset the slave takes
no new access until the core has dropped any access in progress.

The table keeps its contents through every reset, while the patterns
return to zero after ``rst_n``. A core reset loses the results in flight,
and a stream source that keeps sending through it will see its next packet
flagged with ``after_reset``.

Scan
----

The tile has 56 scan chains (``scan_in[55:0]``, ``scan_out[55:0]``), each
of one clock and at most 400 flops, from the stitching records
(``scan_chains.json`` of each level):

==============  ===============  ======  ===============  ================
ports           chains           clock   flops per chain  flops
==============  ===============  ======  ===============  ================
``[0]``         top chain 0      aclk    90               90
``[7:1]``       top chains 1-7   clk     369 or 370       2,584
``[17:8]``      E0 chains 0-9    clk     353 or 354       3,536
``[27:18]``     E1 chains 0-9    clk     353 or 354       3,536
``[37:28]``     E2 chains 0-9    clk     353 or 354       3,536
``[47:38]``     E3 chains 0-9    clk     353 or 354       3,536
``[55:48]``     table chains     clk     313 or 314       2,509
==============  ===============  ======  ===============  ================

The longest chain holds 370 flops, so a full load takes 370 shifts, 3.7 us
at 100 MHz. Every scan flop (``SDFHx1`` to ``SDFHx4``) shifts its
inverted output, so each chain inverts its data once for each flop, and the
test program takes the inversion of each chain from the final netlist. The
two chains that pass a synchronizer hold its stages inside the chain (top
chains 0 and 1), never at the end. The shift simulation passed through all
56 chains on the stitched and the final netlists (run scan-sim-10). No test
patterns are part of the hand-off.

The tester sees ``scan_shift`` at 10 ns on both clocks with ``scan_en``
held at 1. It may change ``scan_in`` from 0 to 2.0 ns after the clock edge, and
takes ``scan_out`` 2.0 ns before the next edge, both counted from the mean
clock arrival at the port registers (515.2 ps after the ``clk`` pin at SS,
signoff-tile-22). With these budgets the worst slack of the whole tile in
``scan_shift`` is +451.2 ps for setup at SS and +9.9 ps for hold at FF in
flat timing (flat-final-10), the same as in the top's own sign-off run
(signoff-tile-22).

What the tile's model leaves out
--------------------------------

* The SRAMs have typical views only, so the slow and fast views of both
  partitions time them at typical with a 10% derate.
* One extraction serves every corner: the sign-off SPEF of SS, TT and FF
  are the same file, and the corner enters through the cell libraries
  only.
* Coupling is not analysed. Timing reads the coupling capacitance of the
  SPEF as capacitance to ground, and no noise or crosstalk analysis was
  run.
* Only the static drop is analysed. The IR tool prints the largest current
  through one resistor of the grid (5.29 mA on the top's VDD,
  signoff-tile-22), and no check judges electromigration. No dynamic drop
  was analysed.
* A view written by ``write_timing_model``, as the partitions' are, models
  the ports alone: arcs from the clock pin to the outputs, checks at the
  inputs and the clock tree latency, and no internal path, so the
  processor does not see the tile's own margins.
* The views time the tile's clock as built, with the taps 26.3 ps apart at
  FF and the flop skew over target.

Open items
----------

The chip team inherits every row of the open list. Each is given with its
figure and run.

* Static drop at the top: 4.62% on VDD and 5.27% on VSS against 2.0%, as
  the command draws the table's 51 mA at one node (``tool:``, signoff-tile-22).
  The project's check reads 1.81% and 1.35% without the top's own cells
  (ir-tile-9), and has no figure for those cells on the routed database.
* The table's VSS drop: 0.58% at its clock buffers against 0.5%
  (signoff-table-18).
* The table's output setup: -176.7 ps at SS on ``rsp_data[881]``, 55
  ports, -104.1 ps at TT and -59.0 ps at FF, on the returns of E2 and E3
  (signoff-table-18). Flat timing meets the table to E2 by +301.5 ps
  (flat-final-10).
* The table's input setup: -170.9 ps at SS on ``req_valid[3]``, 12
  endpoints (signoff-table-18).
* Flat timing: -21.0 ps at SS from ``u_engine0/cfg_wdata_q[28]`` to
  ``scan_out[16]`` in ``func``, and -7.2 ps from the top to E0
  (flat-final-10).
* The clock at the top: taps 26.3 ps apart at FF against 20 ps
  (htree-report-2, check-targets-tile-9), latest flop 635.8 ps at SS
  against 600 ps, flop skew 140.8 ps at SS and 125.9 ps at FF against
  100 ps (flat-final-10), port skew 70.4 ps at SS against 50 ps on 5 of 412
  port registers, and 7 clock pins over 60 ps of slew at TT, worst
  107.9 ps (signoff-tile-22).
* Slew over 0.32 ns: 90 pins of the engine (signoff-engine-12), 39 of the
  table (signoff-table-18) and 2 of the top (signoff-tile-22), and 5 of the
  engine's clock pins over 60 ps at TT (signoff-engine-12).
* Routing and DRC: two router markers at one pin of the engine's lower
  SRAM and their two M4.S.2 markers (signoff-engine-12), 108 M4.S.2
  markers at the table's SRAM edges (signoff-table-18), and 122 M4.S.2 in
  the top's run, all inside the partitions' outlines (signoff-tile-22).
* Utilization: the engine fills 56.54% of its core against 53%
  (check-targets-engine-5). The table is at 41.06% against the planned 53%
  (check-targets-table-5), its outline set by the tracks that its crossbar
  needs under the SRAM row.
* The floorplan check finds four of the collector's clock gates in the
  channel between the table and E0 (floorplan-tile-10).
* The top's mutant score is 25 of 30 against 26 (signoff-tile-22).
* Neither partition has passed a whole sign-off run, so the top's levels
  check stays open.
* The die area goal of 128,000 um2 in the tile's limits came after the
  last sign-off run, and no run has judged it. The die is 146,876.8 um2
  (signoff-tile-22's figure).

The budgets' own misses are listed in *Partition timing budgets* (Where
the budgets do not follow the layout).

What the processor provides
---------------------------

* ``clk`` and ``s_axil_aclk`` in phase at the tile's pins, both running
  during any reset, and both at 100 MHz in scan shift.
* Resets of at least the stated minimum length.
* Port timing within the budgets above.
* ``scan_en`` at 0 in functional mode.
* Supply feeds on each rail's M9 straps at their crossings with its M8
  straps, 40 um apart.
* No signal route over the tile, and the notch free for its own use.
