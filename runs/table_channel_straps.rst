Channel straps, insertion match and the top's slew margin
=========================================================

The pass before this one ("Table clock pin on the north edge") left the
table's flops 32.4 ps after the engine's at SS and its clock buffers at
14.87% static drop, and the top on that table unfinished. This pass
finished that top (run tile-north-4), rebuilt the table from its grid stage
with straps across its pin channels and a new insertion aim (run
table-straps-1), and rebuilt the top on the new table with its repairs
aimed under the slew limit (run tile-north-5). Figures from the flow's own
reports rest on the parasitics that the flow extracted, and every timing
figure rests on the SRAMs' typical-only views, so all are estimates.

Top on the table of record before this pass
-------------------------------------------

tile-north-4 was routed again from its repair stage's database: one marker
after the route stage, then the ECO round (before -51.4 ps setup and -23.9
ps hold at FF, after -27.5 ps and +9.9 ps, 0 markers). Its sign-off
(signoff-tile-15) ended SIGNOFF FAIL with 21 checks passing: the open
list's capacitance row no longer failed, which the command counts as a
failure of the row. Flat timing on it (flat-final-7) read -41.9 ps at SS
from the top's ``core_rst`` register to ``u_engine2/rst_q``. It is kept as
a fallback and superseded below.

Why the table's clock buffers dropped 14.87%
--------------------------------------------

Sign-off's voltage file of signoff-table-12 read down the third pin channel
(x = 129 to 131 um) falls linearly from 0.700 V at the bottom of the SRAM
row (y = 62 um) to 0.596 V at its top (y = 147 um). The row segments in a
channel are 1.62 um wide, between the tap halos, and no M5 pair crosses
the segments of channels 0, 2 and 3; their rails reach the supply only
through the channel's M3 strap, 85 um of 90 nm wire fed from the logic
below. The clock cluster at the head of the third channel (two BUFx16f, the
channel head and its chain, about 88 uW) drew its current down that strap.
The worst drop per channel was::

    channel   M5 pair over its rows   worst drop VDD / VSS
    0         no                      43.9 / 44.2 mV
    1         yes (x = 78.5 um)        1.4 /  1.1 mV
    2         no                     104.1 / 101.7 mV
    3         no                      42.9 / 43.1 mV

``flow/pd/pdn.tcl`` now puts M4 straps across every pin channel, in the
three gaps between the SRAMs' pin groups (2.59 um between pin centres,
above y = 100.6, 139.8 and 144.4 um), where they cross no pin's track. Each
strap lies centred on a rail of its own net, 0.81 um (one and a half rail
pitches) from the other, so that the rails' M2 to M5 stacks in channel 1
still fit. A first try with the pair 0.19 um apart left three ground rails
of channel 1 unconnected (PSM-0069), since the straps took the stacks'
M4 landing. The macro halos cut the straps to the channels, where they join
the channel's M3 straps to the M5 straps on either side. The M3 straps at
the channel edges, which had ended at the SRAM row, now run up to the top
strap, two more pairs per channel. The straps are not supply pins, so the
abstract is unchanged: its MD5 equals that of table-eco-vt-2.

Insertion aim
-------------

The table's flops rose 20.6 ps from the tree stage to the route in
table-eco-vt-2, so the aim is 36 ps below the engine's tree-stage mean of
359.8 ps. The root chain adds a BUFx12 of about 29 ps at a time while the
mean is more than 10 ps under the aim; at 326.9 ps after the taps the tree
needed none. Routed and extracted, the table's flops average 351.2 ps at
SS and 192.2 ps at FF, against the engine's 344.0 and 176.2 ps (eco-engine-6):
7.2 and 16.0 ps apart, both inside the taps' 20 ps, where they were 32.4 ps
apart at SS. The SRAM pairs lead their flops by 64.7 to 86.2 ps at FF.

Table build and sign-off
------------------------

From the grid stage (run table-straps-1), at 4 threads::

    eco before   setup_SS -100.9 ps  hold_FF -8.8 ps  slew_SS 349
    eco round1   setup_SS  -96.3 ps  hold_FF 10.0 ps  slew_SS 347  drc 0

Sign-off (signoff-table-13, then signoff-table-14 with ``--record``):
SIGNOFF OPEN with 22 checks passing.

* IR: VDD passes; VSS reads 0.582% at ``sram_clock_root`` (129.87,
  147.42 um) against 0.5%, from 14.87% and 14.53%. The ground strap stands
  below the power strap, further from the buffers.
* Setup: -22.1 ps on ``req_group[34]``, 4 endpoints, from -79.2 ps.
* Output setup: -96.6 ps at SS on 34 of E3's returns, from -69.5 ps on 58.
  ``rsp_data[887]`` is driven by a placement BUFx2 over 49.6 fF of wire to
  its north-edge port, at 684 ps of slew; the ECO round swaps thresholds
  and sizes no driver.
* Port buffers: ``req_valid[3]`` meets a NOR2 unbuffered. It also drives
  two buffers, and the ECO round's input buffering skipped every input
  with a buffer among its loads. That test is corrected (commit 7f31c7b),
  and no table has been built with it yet.
* Slew 347 pins at SS, 108 M4.S.2 markers at the SRAM edges: as before.

Scan shift passes (scan-final-table-8), utilization is 40.99%, SLVT
10.07% and hold cells 5.30% of cell area (check-targets-table-3), and the
floorplan check passes (floorplan-table-2).

Slew margin at the top
----------------------

On tile-north-4 sign-off read 38 slew pins at SS (signoff-tile-15), all on
the top's long repeater nets, whose routed slew runs over the global
route's estimate ("Top routing, fifth pass"). The repairs were aimed 30%
under the 320 ps limit. With the margin in the placement's repairs as
well (run tile-slew-1), the first repair_design added 4,418 buffers in 909
nets against 3,055 in 868, and the global route had not removed its
overflow after 26 extra passes, 13 minutes in, where the whole stage had
taken 3; it was stopped. The margin now applies only to the repairs after
the tree and at global route (commit eda8b75).

Top on the new table
--------------------

The table's abstract is unchanged, so tile-north-5 kept the floorplan,
grid, scan and placement of tile-north-4, which are identical to what the
committed scripts give. Its tree, global route and repair at global route
ran on the views of table-eco-vt-2, since table-straps-1 was then still
being built; the leaf trees were balanced to a partition flop mean of
537.9 ps taken from those views, and the ECO round and everything after
read the new table's views. A clean build would use the new views
throughout, so these stages' figures are not exactly what ``make`` gives.

::

    tree stage       wns -24.9 ps (the plain limit: -24.8 ps)
    repair rounds    -6.4/-7.0 ps, then +9.0/+10.0 ps   (tile-north-4: +7.6/+10.0)
    route            1 marker, about 73 minutes at 6 threads
    ECO before       setup -13.9 ps   hold FF -17.1 ps
    ECO after        setup  +7.1 ps   hold FF  +9.8 ps   1 marker
    taps after ECO   10.6 ps at SS, 23.0 ps at FF (E0 earliest at FF)

The marker the ECO round left was a short on M6 at (241.13, 38.99 um)
between ``engine_lkp_rsp_data[924]``, from the table to E0, and E0's
H-tree leg; sign-off failed it in routing and lvs, with two M6 bend and
width markers at the same place (signoff-tile-16). Routed again alone, the
lookup return came back to the same short. The new markers stage
(``flow/pd/tile_markers.tcl``, commit 3f3c34d) takes every net of the ECO
round's markers, the H-tree leg too, off the database and routes them
again: 51 markers after its first pass, 0 after its sixth. The finish stage
now reads its database.

Sign-off, flat timing and targets of the top
--------------------------------------------

Sign-off on tile-north-5 from its markers stage (signoff-tile-17, with
``--record``): SIGNOFF OPEN with 20 checks passing, against 21 passing on
tile-north-4 (signoff-tile-15), which failed on its open list's
capacitance row and now has none. ::

    slew SS          8 pins (worst wire3121/A 0.400 ns)   tile-north-4: 38
    setup SS       -20.5 ps, s_axis_tvalid, 4 endpoints   tile-north-4: -12.9 ps
    hold FF         +9.8 ps
    clock-pin slew   9 pins at TT, 106.5 ps
    port skew        5 registers, 52.6 ps at SS           tile-north-4: 68.5 ps
    routing          9 M6 and 1 M7 spacing markers on clk_htree_north_2
    IR               8.41% VDD, 6.56% VSS at the table's supply pins
    drc              142 M4.S.2 in the sampled windows, inside the table

Flat timing (flat-final-8) reads -15.8 ps at SS from the top's
``cfg_wdata[17]`` register into E0, whose tap is the earliest, and +7.6 ps
of hold at FF; scan_shift passes at both corners. The target checks
(check-targets-tile-7): taps 12.3 ps at SS and 29.6 ps at FF, where the
markers stage's new route of E0's leg made E0 earlier (23.0 ps after the
ECO round); latest flop 613.4 ps at SS; flop skew 134.7 and 125.6 ps;
hold cells 10.04% of the top's cell area, 8.82% over the tile; SLVT 8.12%.
Scan shift passes through all 56 chains of the routed top
(scan-final-7), and the floorplan check finds the same four collector
clock gates in the channel between the table and E0 (floorplan-tile-8).

Not done
--------

* The E3 returns need their drivers sized on the extracted route, or
  registers nearer the north edge; the table's ECO round swaps thresholds
  alone, since larger cells in the pin channels' rows had been legalized
  far away (run table-north-3). Not tried.
* The corrected input buffering has not been run on a table build.
* The top's IR drop needs the partitions' current carried to their M5 pins
  by more than the sparse M6 and M7 straps. Not tried.
* The markers stage should keep the H-tree's legs and move the signal net
  instead, or retrim the leg's tap afterwards. Not tried.
