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

``flow/pd/markers.tcl`` (``make markers-table``) reads the ECO round, takes
the wires off the marked nets and routes them again with the route
sessions' M5 keep-outs over the pin columns. Each run took about 30 to 120
minutes at 7 threads.

=================  ==============================================  =======
run                form                                            markers
=================  ==============================================  =======
table-markers-1    marked nets alone                               6
table-markers-2    M5 obstructions over 0.35 um of each pin edge   12
table-markers-3    V4 obstruction over each SRAM                   10
table-markers-4    V4 obstruction and 588 neighbours of the runs   19
=================  ==============================================  =======

The edge bands moved the runs and their vias deeper into the macros. With
the V4 obstruction the router kept the same three routes and put the vias
into the obstruction, four cut shorts more. Routing the runs' neighbours
again spread the markers to other read_data nets of the same SRAMs, and
that run then stopped on a Tcl error after the route, which was not traced.
The cause that these runs point to is the channel beside an SRAM's pin
edge, whose tracks the nets leaving the pins take, while the router finds
M5 over the macro free; the route stage itself was not changed. No finish
stage reads the markers stage, so the table's build is unchanged and the
rebuilt table was not signed off.
