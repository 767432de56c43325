Table markers at the SRAM pin edges
===================================

The table rebuilt by bit slice finished its second ECO round with 6 M4
shorts on three nets (run table-s16-2). The wires of the marked nets, read
from the databases of the runs below, show one shape for all three: the
net runs on an M5 track about 0.2 um inside an SRAM's pin edge, over the
macro, and drops a VIA45 there, whose M4 wire crosses the macro's M4
obstruction and one of its supply straps. ``g_bank[3].u_bank.u_high``'s
``read_data[99]`` runs on M5 at x = 190.62 um from y = 39.1 to 55.0 um,
above the column of its load ``_15363_``, which stands under the macro's
west edge; ``net3304``, the feed of the port buffer of ``rsp_data[863]``,
runs at x = 120.636 um from 42.2 to 115.3 um along the east edge of
``g_bank[0].u_bank.u_high``.

``flow/pd/markers.tcl`` (``make markers-table``) reads the ECO round and
routes the nets of its markers again. Each earlier form took the wires off
the marked nets and routed them again in detail on their old guides, with
the route sessions' M5 keep-outs over the pin columns, at 7 threads in 30
to 120 minutes.

=================  ==============================================  =======
run                form                                            markers
=================  ==============================================  =======
table-markers-1    marked nets alone                               6
table-markers-2    M5 obstructions over 0.35 um of each pin edge   12
table-markers-3    V4 obstruction over each SRAM                   10
table-markers-4    V4 obstruction and 588 neighbours of the runs   19
table-markers-5    new global routes, M5 clear over 3 um inside    0
                   each pin edge
=================  ==============================================  =======

The edge bands moved the runs and their vias deeper into the macros. With
the V4 obstruction the router kept the same three routes and put the vias
into the obstruction, four cut shorts more. Routing the runs' neighbours
again spread the markers to other read_data nets of the same SRAMs, and
that run then stopped on a Tcl error after the route.

All four kept the nets' guides, and the guides were the cause: the global
router counts M5 over the whole gcell (0.57 um) at the macro's edge, so a
guide may come down from M5 to M4 there, and where the channel's M5 tracks
beside the pins were taken the detailed router, held to the guide, found
only the tracks over the macro. The stage of ed4ef36 takes the marked nets'
wires and guides off and runs the global router, which routes only the
nets without a wire and takes the others' wires as blockages, with M5
obstructed over 3 um (about five gcells) inside every SRAM's pin edge. The
bands come out before the detailed route, since other nets' wires lie in
them. On table-s16-2's ECO round this left no marker (run table-markers-5:
183, 98, 98, 2, 2 and 0 markers over six passes, 79 minutes at 3 threads).

The table's finish stage now reads the markers stage (run table-s18-1: SS
setup +2.9 ps, FF hold +10.0 ps on the finish stage's extraction; GDS
with 0 errors). Its abstract is byte-identical to table-s16-2's and its
timing views differ by about 0.5 ps in their arcs. Sign-off on it (runs
signoff-table-s18-1 and signoff-table-s18-2) leaves only slew open: 28
pins at SS, 22 of them the loads of one BUFx16f placement buffer with 65
loads, which the ECO round's driver growth cannot help.
