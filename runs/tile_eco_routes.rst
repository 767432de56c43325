The top's ECO route in sessions of its own, beside the H-tree's wide wires
=========================================================================

The top of "Every level rebuilt with driver sizing and the new feed points"
(run tile-sizing-2) failed sign-off on 46 router shorts and 16 LVS shorts
in its station areas, VDD and VSS among them (run signoff-tile-18). This
record traces them to the ECO round's route, gives the three changes that
took them away, and the top rebuilt with those changes on the table finished
with its hold cells beside their loads. Every figure comes from the runs
named; timing through either SRAM rests on its typical-only view and is an
estimate.

What the ECO round's route did
------------------------------

The round's router stopped with DRT-1231 at
``u_collect.g_engine[3].g_slot[0].held[16]$_DFF_P_/D`` in its second pass
(1,487 markers after its first). The round then unrouted that pin's net
and ran the router again in the same session. That second call did not
read the database again: its first pass began from the 114 markers that
the stopped call had reached and ended at 11,425, against 1,487 the first
time. It ended at 402, and the markers stage left 99, with the shorts.

Three changes, all in the top's ECO and markers stages (commits 7ec4308
and 06a15f0):

* Each route attempt runs in a session of its own, on a database that the
  round writes after its incremental global route. On a copy of
  tile-sizing-2's route (run tile-eco-fresh-1), attempt 1 stopped on the
  same pin, and attempt 2, with that net unrouted, went
  1,501, 63, 67, 25, 25 ... 2, 2, 0 markers. Sign-off on that top found
  no short and a clean LVS trace (run signoff-tile-20).
* That sign-off still found six Metal Spacing markers on M6 and M7, where
  the rerouted nets net4036 and ``_0212_`` ran 32 nm from the 160 nm wires
  of the H-tree's north trunk; the layers' spacing table asks 72 nm beside
  a wire over 33 nm wide. net4036 ran 64 um along the trunk on M6 after the
  round, and not on the routed database before it. A router session that
  reads the tree's wires from the database held the other nets to the
  minimum spacing from them. Each such session now lays a thin obstruction
  along each side of every wide segment on M6 and M7, from 32 to 40 nm off
  the wire, routes, takes them out again and writes the database without
  them.
* The round read its SDC before the extracted parasitics, and the SDC
  times the stream and scan ports from the register nearest the mean clock
  arrival. Without parasitics it chose another register than sign-off
  does: on the same routed top, with the constraints read first,
  m_result_ready read +10.9 ps; with the parasitics first, -20.5 ps, where
  sign-off read -21.0 ps. The round had read +7.4 ps where sign-off read
  -23.6 ps on s_axis_tvalid (signoff-tile-18). It now reads the
  parasitics first.

On the same copy with all three (run tile-keepout-1) the round began at
-22.7 ps instead of -18.3 ps, and its route went 1,395, 56, 58, 15, 15, 7, 0
markers. Sign-off's routing, LVS and timing checks found no marker, no short
and setup +4.4 ps (run signoff-tile-21).

The table under it
------------------

The table's ECO round on a copy of its route had moved its two far hold
cells beside their loads (run table-hold-loads-1). That database was
finished, with its final views and GDS (run table-hold-loads-2); its
abstract is the same file as before. Sign-off reads::

    SIGNOFF OPEN pse_table (not signed off): 23 passed; open: ir, drc, slack, electrical

=====================  ==========================  ==========================
item                   table before                this table
                       (signoff-table-16)          (signoff-table-18)
=====================  ==========================  ==========================
setup at SS, input     -247.3 ps (req_valid[3])    -170.9 ps (req_valid[3])
output setup at SS     -203.7 ps, 51 ports         -176.7 ps, 55 ports
hold                   +7.8 ps                     +9.2 ps
slew pins, SS/TT/FF    33 / 20 / 18                39 / 20 / 19
power                  35.85 mW                    35.85 mW
=====================  ==========================  ==========================

The input path still holds two HB4xp67 cells (218 and 82 ps at SS), and its
capture flop's clock comes 78 ps before the register that the input budget
counts from. On the worst output, rsp_data[881], placement put the last
buffer in a pin channel near the north edge, and the wire to it is 297 um
long for 113 um of distance, 120 um of it on M3.

The top of record
-----------------

The top was built again from its floorplan on the engine of record and this
table, with the changes above (run tile-keepout-2, 6 threads). Its route
stage ended with two markers below E1, which the ECO round routed again.
The round began at -26.8 ps of setup and -22.9 ps of hold at FF, changed
122 cells and routed 239 nets again without a DRT-1231 stop, and ended at
one short, which the markers stage cleared. Sign-off reads (run
signoff-tile-22, ``--record``)::

    SIGNOFF OPEN pse_tile (not signed off): 23 passed; open: mutants, ir, drc, clocks, electrical, levels

=====================  ==========================  ==========================
item                   top before                  this top
                       (signoff-tile-18)           (signoff-tile-22)
=====================  ==========================  ==========================
verdict                FAIL, 20 passed             OPEN, 23 passed
router shorts          46                          none
rule markers           50                          none
LVS                    16 shorts                   clean
setup at SS            -23.6 ps                    +6.3 ps
hold                   +9.5 ps                     +9.9 ps
slew pins              3                           2
clock-pin slew, TT     99.0 ps, 9 pins             107.9 ps, 7 pins
port skew at SS        79.1 ps                     70.4 ps
M4.S.2 (300 windows)   114, in the station areas   122, all inside the
                                                   partitions' outlines
power                  95.13 mW                    95.11 mW
=====================  ==========================  ==========================

The project's own checks on this top:

* Flat timing (run flat-final-10): func setup -21.0 ps at SS from
  u_engine0/cfg_wdata_q[28] to scan_out[16], which the top's own run, on
  E0's timing view, meets; hold +23.0 ps at SS and +9.2 ps at FF;
  scan_shift passes at both corners.
* Targets (run check-targets-tile-9): the hold cells now pass at 9.93% of
  the top's cell area (10.32% before); the taps spread 26.3 ps at FF
  (29.4 ps before), the latest flop arrives at 635.8 ps at SS (655.7 ps),
  and the flop skew is 140.8 ps at SS and 125.9 ps at FF (159.3 and
  140.9 ps), all still over their targets.
* The top's IR check passes at 1.81% on VDD and 1.35% on VSS (run
  ir-tile-9); sign-off's own figure stays at 4.62% and 5.27% with each
  partition drawn at one node, a ``tool:`` row.
* The floorplan check finds the same four collector clock gates in the
  channel between the table and E0 (run floorplan-tile-10), and the scan
  shift passes through all 56 chains on the stitched and the final
  netlists (run scan-sim-10).

Left as they are
----------------

* The partitions' own ECO rounds still run their route retries in the
  session that stopped; neither partition's round of record stopped, so
  none of their databases went through a retry.
* The finish stage reads the SDC without parasitics, so the slack that its
  report prints is not sign-off's: -21.5 ps on this top, where sign-off
  reads +6.3 ps.
* Why the router stops with DRT-1231 at the same pin on tile-sizing-2's
  route, and why a session that reads the H-tree's wires holds other nets
  to the minimum spacing from them, were not traced inside the router.
