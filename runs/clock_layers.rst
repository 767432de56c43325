H-tree layers, SRAM channel taps and insertion match
====================================================

The closure pass ("Hold, clock tree and grid closure") left the clock
structure open in four places: the H-tree routed on M4 and M5, the taps
spread by 32.9 ps at FF, the table's SRAM clocks led its flops by -10.1 to
36.4 ps at FF against 45 ps, and the table's flops averaged 374.8 ps at SS
against the engine's 344.0 ps. This pass changed the tile's global route,
the tap trim and the table's SRAM clocking, and built the table again from
its tree stage and the top from its H-tree. Figures from the flow's own
reports are placement or global-route estimates, or the parasitics that the
flow extracted, and not sign-off.

H-tree on M6 and M7
-------------------

OpenROAD's global router gives the clock layer range (``set_routing_layers
-clock``) to every clock net that drives no register pin. That takes in the
H-tree and also the inner nets of the top's leaf trees. With the range at
M4 to M7 the router put the whole H-tree on M4 and M5 (375.5 and 291.6 um,
run tile-route-14).

- With the range at M6 to M7 (run tile-groute-htree-1), the inner nets of
  the north leaf tree crowded the few M6 tracks between the straps in the
  channel under E2 and E3. After two passes 238 gcell edges overflowed, 102
  of them in a 40 x 40 um square around the split, and the route had not
  converged after 50 passes and 40 minutes, when the router dropped the
  wide rule of ``clk_htree_north_2`` and began another 50. It was stopped.
- The H-tree is now routed alone first, in a session of its own
  (``flow/pd/tile_htree_route.tcl``, ``set_nets_to_route``) with the range
  at M6 to M7. The full route then runs with M4 to M7, and its H-tree routes
  are replaced by those of the first session: in memory from the written
  segments, and in the database as guides built from the same segments, so
  that the detailed router and the later stages follow them.
- In that first form (run tile-groute-htree-2) the root net, which joins nine
  buffers within 10 um of the clk pin, found no room for the wide rule there
  and went to M4 and M5 whole (101.5 um on M5, 19.4 um on M4). On the
  default rule it stays on M6 and M7, so the root net alone keeps the
  default rule (run tile-groute-htree-3).

The H-tree by layer (um), from the global route's guides and, for the
finished tops, from the routed wires:

=================================  =====  =====  =====  =====  =======
run                                M4     M5     M6     M7     M2, M3
=================================  =====  =====  =====  =====  =======
tile-route-14, routed              375.5  291.6  0      0
tile-groute-htree-2, guides        19.4   101.5  357.4  185.2  0
tile-groute-htree-3, guides        0.6    2.8    376.8  286.1  0
tile-route-16, guides              0.6    2.8    376.8  286.1  0
tile-eco-7, routed                 107.9  106.2  267.6  178.2  13.2
=================================  =====  =====  =====  =====  =======

The 3.4 um left on M4 and M5 in the guides are the short nets from the tap
buffers to the partition pins, which end on M4 and M5. The finished top
has 445.8 of 673.1 um on M6 and M7. The root net (115.3 um on M4 and M5)
and E1's leg (70.4 um on M4) went back down at the repair after the global
route: the repair resized buffers on those nets, and that stage routes the
nets that it changes again with the leaf trees' range, M4 to M7. The ECO
round already routes them with the H-tree's range; the repair stage does
not yet, and that change was not run.

Taps at both corners
--------------------

The trim on the global route and on the extracted route now weighs both
corners: a buffer takes the size that brings its tap closest to the latest
tap by the larger of the two gaps, without passing the latest at SS by more
than 2 ps. The tree stages estimate clock wires on M6, where they used M5.
That estimate reads the wide wires as narrow ones, so the global route
finds the north taps some 20 ps earlier than the tree stage did, and the
trims make up the difference.

A trial top on the views of the third clean build (runs tile-route-15 and
tile-eco-6) came out with the taps 3.9 ps apart at SS and 16.3 ps at FF
after its ECO round, and the top was then built again from its H-tree on
the new table below.

Table: SRAM clocks from the foot of each pin channel
----------------------------------------------------

Each pin channel holds the clock pins of its two SRAMs at its head, some 80
um above the logic. The first form of the new taps put one ``BUFx16f`` at
the foot of the channel to drive both pins. At the tree stage that failed
at once: the two SRAM clock pins load the net with 50 fF at the end of
100 um of wire, which read 117.6 ps of wire delay at FF and a slew of 295
ps, and the pins came 83 to 123 ps from the lead. Each channel now has a
``BUFx16f`` at its head beside the pins and a ``BUFx12`` at its foot, and
the foot's input joins the tree net (or the clk net itself) that brings the
pins closest to 65 ps ahead of the flop mean at FF. The twenty nearest nets
and the six earliest are tried.

The channels stand at x = 26, 78, 129 and 181 um, and the clk pin at about
135 um on the south edge. The two east channels reach the lead from the
tree's root net. The west channel is about 250 um of wire from the clk pin.
Of the nets tried for it, the clk net and the root net among them, the best
is a leaf net that brings its pins to 150.7 ps at FF at the tree stage,
while the flops, matched to the engine, average 165.9 ps. A repeated branch
of its own, estimated by hand at about 135 ps, was not built.

The table also matches the engine's insertion delay better. Its root chain
aims 35 ps below the engine's tree-stage mean, because the engine's mean
fell 15.8 ps from its tree stage to its extracted route (run
eco-engine-6) and the table's rose 19.4 ps (run clean-build-3). The new
table needed no root buffer for that aim, and its own mean fell instead,
from 327.8 ps after its tree stage to 324.3 ps on its extracted route.

The table was built again from its tree stage with these taps. Its first
ECO round, the full one, put hold cells on input paths behind its own
repair buffers and left setup at -238.1 ps and hold at -8.6 ps at FF (run
table-channel-1, sign-off run signoff-table-7). The round now only sizes
cells and adds hold cells, as the engine's does, and on the same route it
read::

    eco before   setup_SS  -63.3 ps tns_SS   -485.6 ps setup_fails  36 hold_FF   -9.6 ps hold_fails  16 slew_SS 343
    eco round1   setup_SS -120.1 ps tns_SS   -383.5 ps setup_fails   6 hold_FF    8.7 ps hold_fails   0 slew_SS 333

=============================================  ==================  ==================
table, extracted route                         clean-build-3       table-channel-2
=============================================  ==================  ==================
flop mean at SS                                374.8 ps            324.3 ps
flop mean at FF                                201.4 ps            164.3 ps
SRAM lead at FF, banks 0 to 3                  -10.1 to 36.4 ps    9.4 to 9.8,
                                                                   35.1 to 37.0,
                                                                   60.1 to 60.9,
                                                                   50.8 to 52.0 ps
engine flop mean at SS (eco-engine-6)          344.0 ps            344.0 ps
worst setup at SS, hold at FF (ECO round)      -109.0, +7.5 ps     -120.1, +8.7 ps
=============================================  ==================  ==================

Banks 2 and 3 now lead by more than 45 ps, bank 1 by about 36 ps and bank
0 by under 10 ps. The insertion delays differ by 19.7 ps, against 30.8 ps
before, now with the table early.

Top on the new table
--------------------

The top was built again from its H-tree on the engine of eco-engine-6 and
the table above, on its placement of tile-route-14 (runs tile-route-16 and
tile-eco-7). The placement was not redone: it was made on the views of the
third clean build, whose pins and outlines are the same.

=================================  ==================  ==================
top                                tile-eco-5          tile-eco-7
=================================  ==================  ==================
H-tree on M6 and M7, routed       0 of 667.1 um       445.8 of 673.1 um
taps at SS, FF (target check)      15.3, 32.9 ps       7.3, 17.8 ps
tap arrival at SS                  240.6 to 255.9 ps   226.1 to 233.3 ps
setup at SS, hold at FF (ECO)      -90.0, +9.4 ps      +5.9, +9.6 ps
flat func setup at SS              -78.3 ps            -1.3 ps
flat hold at FF                    +1.7 ps             +8.7 ps
latest flop at SS                  657.2 ps            621.9 ps
flop skew at SS, FF                158.8, 102.9 ps     136.4, 123.2 ps
hold cells of the top              10.43%              10.45%
=================================  ==================  ==================

The scan shift simulation passes through every chain of the new table and
of the top on their final netlists (run scan-final-6).

The table's scan outputs, which missed their output budget by 68.2 ps at
the top, now meet it, with the taps and the table's own tree both earlier
than before. The sign-off of this top (run signoff-tile-11) was stopped by the
kernel's out-of-memory killer in its DRC, with the table's sign-off and
flat timing running beside it, and was run again alone with ``--record``
(run signoff-tile-12), which ends SIGNOFF OPEN with 20 checks passing. It
found four new misses, now on the open list:

- Port skew: four ``cfg_wdata`` port registers stand up to 76.6 ps from
  the port registers' mean (against 50 ps). The leaf trees are now
  balanced on an M6 wire estimate, and they route on M4 to M7. The check
  passed when they were balanced on M5. The path was not traced, and an
  M5 estimate for the leaf trees alone was not run.
- Clock-pin slew at TT: 20 pins over 60 ps, worst 72.2 ps, where there
  were 4.
- One M7 spacing marker between ``clk_htree_north_2``, on its wide rule,
  and a signal net at the trunk's turn. The router's own check found none.
- One pin over its capacitance limit (48.7 fF against 46.08 fF), the
  driver of the worst slew.

What this pass leaves open
--------------------------

- The H-tree's root net and E1's leg, which the repair after the global
  route takes back to M4 and M5.
- The table's SRAM lead in banks 0 and 1 (9.4 and 35.1 ps at FF). The west
  channels are too far from the clk pin for the lead with the flops
  matched to the engine. Moving the table's clock pin towards the SRAM row,
  or the SRAM clocks to a pin of their own, would change the table's
  floorplan and the top's tree.
- The insertion delays, 19.7 ps apart with the table early.
- The latest flop (621.9 ps) and the flop skew (136.4 ps at SS and 123.2
  ps at FF). The taps now meet their target, so the rest comes from the
  trees below them; which flops set the two ends was not looked into.
- The table's setup on its req_group inputs (-122.2 ps), its slew (333
  pins at SS, since its ECO round now only sizes), and its one route-stage
  marker at an SRAM pin.
- The new misses of the top listed above, and those that stand from
  before: IR drop at the table's supply pins, slew, the top's hold-cell
  share and its mutants.
