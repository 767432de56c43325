Dolly-PSE specification
=======================

Dolly-PSE is the packet search and lookup tile of the network processor.
Packets of 1 to 2,048 bytes arrive on a 256-bit AXI4-Stream port and are
dealt in strict rotation to four identical search engines. Each engine scans
its packet for four masked 8-byte patterns and walks a radix tree on a
128-bit header key. The tree is held in a shared table partition, and the
tile returns one 64-bit result word for each packet in arrival order.
Software loads the patterns and the table over a 32-bit AXI4-Lite port.

The tile is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). The ports, registers and result word are specified in *Dolly-PSE
interface* and the ports between partitions in *Partition interfaces*.
Figures marked as planned are estimates made before the first synthesis.

Levels
------

We harden two partition types and assemble them in the top. The module and
instance names below are used by the sign-off limits and must not change.

================  ==============  ==========================  =============  =========================  ===========
level             module          instances                   planned cells  SRAMs                      signal
                                                                                                        layers
================  ==============  ==========================  =============  =========================  ===========
top               ``pse_tile``    one                         12,000         none of its own            M1 to M7
engine            ``pse_engine``  ``u_engine0`` to            22,000 each    2 x ``fakeram7_64x256``    M1 to M5
                                  ``u_engine3``
table             ``pse_table``   ``u_table``                 18,000         8 x ``fakeram_256x128``    M1 to M5
================  ==============  ==========================  =============  =========================  ===========

The engine is placed four times with no parameter override, so the four
copies are identical. Every level is signed off in two modes, ``func`` and
``scan_shift``.

``OFFSETS`` in ``pse_pkg`` is the sizing parameter. It takes 12, 16 or 20,
so that every window starts on a 4-byte boundary. We synthesize the engine
at all three values and then fix ``OFFSETS`` at the one that brings the
tile nearest 118,000 cells. 16 is planned.

Units
-----

Top (``pse_tile``):

* ``pse_ingress`` registers the stream next to the south pins.
* ``pse_dispatch`` deals whole packets to the engines in the order 0, 1, 2,
  3. It sends a packet only to an engine that holds a buffer credit, so no
  ready signal runs back through the stations. ``s_axis_tready`` falls when
  the next engine in turn has no free buffer.
* ``pse_station`` is a one-cycle register stage with valid. Stations are
  placed in the channels wherever a wire between partitions would not
  close in one cycle.
* ``pse_collect`` takes the results in the same rotation from a
  credit-managed buffer of two slots per engine and drives the result port.
* ``pse_axil`` is the AXI4-Lite slave on ``s_axil_aclk``. It reaches the
  partitions through ``pse_cfg_bridge`` and a narrow configuration bus with
  32-bit data. Every partition keeps its own staging and shadow registers,
  so no wide configuration bus crosses the top.

Engine (``pse_engine``):

* ``pse_fill`` writes the beats of a packet into the free
  ``fakeram7_64x256`` (64 words of 256 bits) and captures the header key
  and the length. Each buffer keeps its own key and length, because a fill
  must never change the key of a walk in progress.
* ``pse_scan`` moves a byte pointer ``OFFSETS`` bytes a cycle and reads the
  next word when the last byte of the window enters it, at most one read a
  cycle.
* ``pse_shift_align`` forms the window of ``OFFSETS`` + 7 bytes from the
  current and next word. It chooses among 32 / gcd(``OFFSETS``, 32) start
  bytes (2 at 16 offsets, 8 at 12 or 20). It also shifts the lookup key by
  the matched length.
* ``pse_cmp_array`` holds 4 x ``OFFSETS`` masked 64-bit compares. It is the
  hardest unit and sets the engine's timing.
* ``pse_reduce`` reports the first hit of each pattern.
* ``pse_walker`` walks the tree. When a group returns it borrows the array
  for one cycle and the scan holds for that cycle. The longest match picks
  the next group or the result. The walk ends at a result entry, at a group
  with no match or after 16 groups, so a looping table cannot stop the
  tile.
* ``pse_result`` builds the result word.

Table (``pse_table``):

* The 4,096 entries form 1,024 groups of four. Each of the four banks is
  two ``fakeram_256x128``, entries 0 and 1 in the low macro.
* ``pse_xbar_req`` holds one request per engine. Each bank has a
  round-robin arbiter over the four engines and the configuration port and
  grants one access a cycle, in the order that *Dolly-PSE interface* (Bank
  arbitration) gives.
* ``pse_xbar_rsp`` returns 256 bits to each engine, registered at the
  table's edge.
* ``pse_table_cfg`` stages a group from 32-bit writes, commits it in one
  bank cycle and reads a group back.

Macros and special cells are used only through their wrappers
(``pse_sram_64x256``, ``pse_sram_256x128``, ``pse_clock_gate`` and
``pse_sync``).

Timing of the logic
-------------------

The logic is pipelined for 1.0 GHz at SS with LVT cells. Between registers
we allow about 12 to 14 simple gate levels. The SRAM view gives 218 ps
clock-to-output and 50 ps setup, so every SRAM output is registered before
use and every SRAM input is driven from a register or from very shallow
logic. Every partition input is registered before any logic and every
partition output comes from a register.

Performance
-----------

At 1.0 GHz, 256 Gb/s is one full beat every cycle. A 2,048-byte packet
(64 beats) then arrives every 64 cycles and each engine receives one every
256 cycles. The fill of one buffer is hidden behind the processing of the
other, so an engine must finish a packet within 256 cycles.

The scan of a packet of L bytes takes ceil(L / ``OFFSETS``) cycles. The
walk runs beside it and takes one array cycle per level. With no contention
a level takes 10 cycles (*Partition interfaces*, Lookup round trip). Under
full contention a bank arbiter has five requesters, so a request waits at
most 4 cycles and a level takes 14. We allow 15 cycles for the pipeline.

=====================================  ==========================  ========
case                                   cycles per packet           limit
=====================================  ==========================  ========
2,048 bytes, 8 levels, 16 offsets      128 + 8 + 15 = 151          256
2,048 bytes, 8 levels, 12 offsets      171 + 8 + 15 = 194          256
2,048 bytes, 8 levels, 20 offsets      103 + 8 + 15 = 126          256
16 levels under full contention        16 x 14 + 15 = 239          256
any length, 8 levels, no contention    8 x 10 + 15 = 95            4 x beats
=====================================  ==========================  ========

The workload run of the testbench sends back-to-back 2,048-byte packets
with eight-level lookups and prints ``FIGURE ingress_gbps``, the accepted
stream bits per cycle at 1.0 GHz. It must reach 256. Note that this allows
no idle cycle in the measured window, so the dispatcher must take the first
beat of a packet in the cycle after the previous ``tlast``.

Short packets are bound by the walk. An engine needs about 95 cycles a
packet whatever its length, and at line rate it receives a packet every
4 x ceil(L / 32) cycles. A stream of one length therefore keeps line rate
from 24 beats (737 bytes) up. *Dolly-PSE interface* states the floor as 760
bytes, which is the same number of beats. Line rate holds there wherever
the groups of the walk lie. Below the floor the tile takes a packet about
every 24 cycles.

A mix of lengths is bound by the engine that receives the long packets.
An engine needs about ceil(L / ``OFFSETS``) + 23 cycles for a packet of L
bytes (at least 95). At line rate it has the beats of four packets for
each of its own. It works on one packet at a time and frees a buffer only
when that packet's result leaves, so its two buffers absorb only a short
shortfall. A mix keeps line rate when the need of each packet is within
the beats of that packet and the next three. A mix that covers the need
only on average can lose cycles where long packets come to one engine in a
run, since both of its buffers fill and ``s_axis_tready`` falls at packet
starts. A 2,048-byte packet followed by three of 760 bytes, repeated,
gives the engine that takes the long packets 136 cycles for each of them.
That is enough at 20 offsets (126 cycles) but not at 16 (151 cycles).

The longest walk also sets the software rule for rewriting an unlinked
group (*Dolly-PSE interface*, Registers). A walk that read a parent group
before the unlinking commit can go on reading the groups below it for at
most 16 x 14 = 224 cycles, which the rule's 256 cycles cover.

Clocks and resets
-----------------

==========  ==================  =========  =========  ==================================
clock       port                period     pin edge   domain
==========  ==================  =========  =========  ==================================
core        ``clk``             1.0 ns     south      engines, table, most of the top
AXI4-Lite   ``s_axil_aclk``     2.0 ns     west       ``pse_axil``
scan shift  both ports          10.0 ns               every flop, in ``scan_shift``
==========  ==================  =========  =========  ==================================

The two functional clocks are synchronous. Their rising edges are aligned
at the pins, with every second ``clk`` edge on an ``s_axil_aclk`` edge. The
crossing between them is timed as ordinary paths without a synchronizer,
and the two trees are built so that the crossing registers see matched
insertion delay.

The tile tolerates up to 50 ps of skew between the ``clk`` and
``s_axil_aclk`` pins, in either order, and the processor must deliver the
two clocks within it. The skew is the arrival of a rising ``s_axil_aclk``
edge at its pin less that of the aligned ``clk`` edge at its pin, at SS
and at FF, in both modes, with the processor's derates on the parts of the
two clock paths that they do not share. Jitter is left out, since the
tile's own uncertainty covers it. The top's constraints add the 50 ps to
the uncertainty of every path between the two clocks in both directions,
in both modes, so these paths are timed with 80 ps for setup and 60 ps for
hold at every corner, and their hold is repaired with it. We chose the
figure from the crossing paths of the synthesized top, with ideal clocks
and no wires (run cross-skew-1):

* There are 126 crossing endpoints, 40 from ``clk`` into ``pse_axil``
  (read data, response, handshake and the core reset state) and 86 from
  ``s_axil_aclk`` into ``pse_cfg_bridge`` (request, address, data, strobes
  and read data).
* Setup costs little. A crossing path has one ``clk`` cycle, and the
  slowest one leaves 636 ps at SS with the 80 ps.
* Hold is the cost. The two trees start at different pins and share no
  cell, so the derate acts on both insertion delays, about 30 ps at FF
  with or without the skew. The skew then asks up to 50 ps more of every
  crossing path, which is one or two ``HB4xp67`` (38 ps at FF, 0.102 um2)
  an endpoint, about 17 to 25 um2 in all, or 0.7 to 1.0 point of the top's
  hold-buffer budget against the top's 2,398 um2 of cells in the build of
  record (estimate).
* The pins are about 250 um apart along the edges (``clk`` at x = 218 um on
  the south edge, ``s_axil_aclk`` at y = 35 um on the west edge), and 50 ps
  is two and a half times the spread that the tile allows between its own
  taps.

``rst_n`` and ``s_axil_aresetn`` are active low and asynchronous to the
tile. Each passes ``pse_sync`` in its own domain and is then distributed as
a synchronous reset through registered stages, one of them at the entry of
each partition. No flop has an asynchronous reset, because no ASAP7 scan
flop has one. Every clock-gate enable includes its domain's distributed
reset, so that the reset reaches the flops behind a closed gate.

A core reset reaches the partitions after four ``clk`` cycles (two
synchronizer stages, the top's distribution register and the partition's
entry register). It reaches ``pse_axil`` as a timed path, which then ends
a transaction that has not had its response with SLVERR and lowers its
request, within the bound that *Dolly-PSE interface* (Resets) states. The
minimum of 32 cycles stated there covers this with margin. The configuration
reset needs three ``s_axil_aclk`` cycles to reach the slave, against the 8
cycles stated there.

Floorplan
---------

Utilization counts standard cells, taps and macros over the core, as the
sign-off tool does, and every partition is sized for 53%. We take 0.11 um2
per cell, taps, scan and repair included (planned).

=======  =========================================  ================  =============  ================
slot     content                                    placed area       slot at 53%    planned outline
=======  =========================================  ================  =============  ================
engine   22,000 cells and 2 x ``fakeram7_64x256``   2,420 + 3,112     10,440 um2     73 x 143 um
         (33.25 x 46.80 um)                         = 5,532 um2
table    18,000 cells and 8 x ``fakeram_256x128``   1,980 + 11,236    24,940 um2     198 x 126 um
         (16.72 x 84.00 um)                         = 13,216 um2
=======  =========================================  ================  =============  ================

The table's width is set by its SRAM row rather than its area. The eight
macros stand in four face-to-face pairs with a 16 um pin channel in each
pair, which gives 4 x (16.72 + 16 + 16.72) = 198 um. The pins of both
macros of a pair (534 signals) leave through the mouth of the channel, where
16 um gives about 780 vertical tracks on M3 and M5. A 180 um row would need
11.6 um channels with about 560 tracks, which leaves almost nothing for the
power mesh.

The table's height is set by the horizontal routing in the logic under the
SRAM row, not by its cells. The row is ordered by bit slice: the four macros
that hold bits [127:0] of the four banks stand in the west half and the four
that hold bits [255:128] in the east half, two banks to a pin channel.
Return bit i of every engine depends only on bit i of every bank, and write
data bit i only reaches bit i of every bank, so each half makes its own half
of every return. The middle of the logic is then crossed only by the halves
that leave on the far side: E0's and E1's bits [127:0] to the east edge, E2's
bits [255:128] and E3's bits [127:0] to their groups on the north edge, about
600 nets with the bank addresses. Ordered by bank, about 1,280 nets crossed
there, and the outline needed 39.8% (run pd-table-groute).

A partition counts as sized for the 53% target when its routed utilization
lies between 50% and 53%. The target is a ceiling for routing, and an outline
more than three points under it wastes area that the tile's box pays for.

The south arm holds, from west to east, the west region (12 um), the table,
a channel, E0, a channel and E1, so the box is 12 + 198 + 12 + 73 + 12 + 73
= 380 um wide. The south strip (12 um) and an engine give the south arm its
155 um. With the notch a quarter of the box, the box is 380 x 310 um and the
notch 190 x 155 um (planned). The west arm stacks the south strip, the
table, a channel and E2 or E3 (12 + 126 + 12 + 143 = 293 um), and E3 ends
at x = 170 um, clear of the notch. The top's 1,320 um2 of cells (planned)
fit easily in the south strip, the west region and the channels.

The box stays at 360 um only if the engine's placed area comes out below
about 4,770 um2 (0.076 um2 per cell), because E0 and E1 then get 63 um each.
The first synthesis decides between the two.

The notch is a quarter of the bounding box, within half a point (24.5% to
25.5%). The built outline follows from the partitions' outlines. E0 and E1
stand on the south strip with the notch over them, and the table with E2
and E3 rises by the least multiple of 2.16 um that gives the notch its
share, which deepens the strip under the table by as much. With the engine
at 94.608 x 136.08 um and the table at 208.224 x 138.24 um, the box is
435.888 x 332.64 um (144,994 um2) and the notch 212.544 x 170.64 um
(25.01%), from x = 223.344 um and y = 162.0 um to the die's north-east
corner, with the table 21.6 um up (run tile-fp-notch-1). A cache slice
drawn for the planned 190 x 155 um slot fits in it when it is placed at
that corner, not at the planned notch corner (190, 155).

::

    y=332.6 +-------------------------+
            |     E2     |     E3     |       notch 212.5 x 170.6
            |            |            |       (cache slice, no pins)
    y=194.4 +-------------------------+
            | W |  table, SRAM row    |
            |   |  along the north    +----------------------------------+ y=162.0
            |   |  side               |   |      E0     |      E1       |
     y=45.4 |   +---------------------+   |             |               |
            |  south strip under the      +-------------+---------------+ y=23.8
            |  table, 43.2 um              south strip under E0 and E1   |
       y=0  +---------------------------------+--------------------------+
            x=0                          clk, x=218                  x=435.9

Placement rules:

* Channels between partitions are plain and at most 12 um wide. They hold
  stations, repeaters and hold buffers only.
* Partition pins on north and south edges are on M5 and on east and west
  edges on M4, because M5 runs vertically and M4 horizontally.
* Engine copies may be mirrored but never rotated. An engine has its
  packet, lookup, result and configuration pins on its south edge, toward
  its west end. That edge faces the south strip for E0 and E1 and the
  table for E2 and E3, and its west end lies next to the table in all four
  places.
* E0 and E1 stand on the south strip, straight under the notch. Raising
  them raises the notch's floor, and the box would have to grow by about
  twice as much to keep the notch's share.
* An engine stacks its two SRAMs along its east edge in R0, so that their
  pins (all on the macro's left edge, on M4) face the array.
* The table places its SRAM row along its north side with the crossbar
  south of it. Returns to E0 and E1 leave through its east edge and returns
  to E2 and E3 through its north edge. The latter cross the SRAM row on M5,
  so the M5 mesh over the row must leave them their tracks. The global
  router keeps M5 over a macro open only while a layer above it is in its
  range, so the table's global route has M6 in its range with no capacity.
  Each half of E2's and E3's returns leaves over the nearest block of SRAMs
  that holds its bits, so the half that the far side of the row makes runs
  to its engine in the top on M6 rather than across the table's logic.
* The top routes over the partitions on M6 and M7. The 256-bit returns and
  the packet bus are the widest routes and are planned first.

Clock tree
----------

A scripted H-tree runs on M6 and M7, with a wide non-default rule (0.16
um wide, 0.072 um spacing), from the ``clk`` pin at the centre of the south
edge to one tap at each of the five partition clock pins. The root net,
which joins the buffers beside the pin, keeps the default rule. All branches are matched to the
longest, which goes to E2 and is about 290 um with the engines' clock pins
at the middle of their south edges (planned). On the built outline the branches
take 130.7 um of M6 and 189.0 um of M7 each, and E2's 140.3 um of M6 (run
tile-htree-notch-1, estimate). The branches to
E2 and E3 keep west of the notch. The table's clock pin is on its north
edge, over the pin channel nearest its middle, so its tap hangs on the
split that feeds E2 and E3, in the channel between them and the table.

Each partition builds its own tree from its clock pin, and the table's
insertion delay is matched to the engine's. The top's own flops hang on
leaf trees from the H-tree, balanced to the mean flop arrival inside the
partitions. The ``s_axil_aclk`` tree is delayed to match ``clk`` at the
crossing registers.

========================================  ============
target                                    value
========================================  ============
tap arrivals                              within 20 ps
insertion delay                           at most 600 ps
flop skew across the tile                 at most 100 ps
hold between neighbouring partitions      met at SS and FF with 5% OCV
========================================  ============

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM view is typical only, and its 50 ps hold stays the same at every
corner. At FF the hold slack at an SRAM input driven straight from a flop
is the clock-to-output (about 30 ps for ``SDFHx1``) plus the SRAM's clock
offset, less the hold, the 10 ps hold uncertainty and the OCV on the
uncommon clock path (3 to 13 ps). The offset must therefore be at least 45
ps at FF. Buffer delay at FF is 0.53 to 0.59 of that at SS (``BUFx4`` in
the Liberty views), so the same buffers give about 80 ps at SS. We specify
the offset at FF, because an offset set to 50 ps at SS is only about 29 ps
at FF and leaves SRAM inputs 4 to 14 ps short of hold. Hold that remains
after the offset is fixed with buffers within the hold-buffer budget.

The table's SRAM clock pins are at the north ends of its four pin
channels, about 80 um above its logic. From a clock pin on the south edge
the farthest of them stood some 260 um of wire away, and the west channel
led its flops by only 9.4 ps at FF, while the flops needed five delay
buffers to match the engine (run table-channel-2). The table's clock pin is
therefore on its north edge, over a middle pin channel. Two buffers beside
the pin drive the flops' tree, which comes down over the SRAM row to the
logic, and the SRAM taps: a buffer at the head of each channel drives its
two SRAM clock pins, fed over a chain of delay buffers whose length brings
them nearest 65 ps ahead of the flop mean at FF.

Hold between partitions
~~~~~~~~~~~~~~~~~~~~~~~

A path from one partition's output register to its neighbour's input
register, with no station, has about 50 ps of data delay at FF. Against it
stand the register's hold, 10 ps uncertainty, the 20 ps tap spread and
about 20 ps of OCV on the two partition trees, about 60 ps in all. Each
partition's input budget therefore contains a hold margin of 30 ps
(*Partition timing budgets*), and channels may hold hold buffers.

Power grid
----------

The tile has VDD and VSS only. Each partition has M1 and M2 followpins, an
M3 and M5 mesh, and its supply pins on M5. In the table, M4 straps cross
each pin channel in the gaps between the SRAMs' pin groups, and join the
channel's M3 straps to the M5 straps on either side, since the channels'
rows are too narrow for an M5 pair to cross each of them. The top has M6
and M7 straps, sized to leave the H-tree and the routes over the
partitions their tracks, and an M8 and M9 mesh. We assume that the
processor feeds each rail on the tile's M9 straps at points 40 um apart in
both directions, and these points are the sources of the IR analysis. The
points are where the rail's own M9 and M8 straps cross, over the via
stack, which gives 64 points on VDD and 79 on VSS over the L. With points
set along the M9 straps without regard to the M8 straps, current ran up
to 32 um along an M9 strap before it reached a via.

The static drops of the two levels add, so the 2.5% per rail is shared
between them:

=============  =========  ==================================================
level          share      measured from
=============  =========  ==================================================
partition      0.5%       its own M5 supply pins
top            2.0%       the M9 feed points to the partition pins
=============  =========  ==================================================

At the 0.7 V typical supply these are 3.5 mV and 14 mV. Macro power is taken
as 2.0 mW per ``fakeram7_64x256`` and 1.5 mW per ``fakeram_256x128``, 28 mW
for the tile's 16 macros. Cell power comes from the workload run.

Scan
----

The tile has full scan with clock gating. A chain stays inside one
partition or the top, holds at most 400 flops and has one clock. Chains are
stitched by the project's own OpenDB script, because the flow's scan
insertion does not serve ASAP7. ``SDFHx1`` has only an inverted output, so
every flop of a chain inverts the data. A chain must not end on the first stage of
a synchronizer.

The chain counts in ``pse_pkg`` are sized for the planned flop counts:

==========  ======  ===========================
level       chains  flops per copy at most
==========  ======  ===========================
engine      10      4,000
table       8       3,200
top         8       3,200
tile        56      (8 + 4 x 10 + 8 chains)
==========  ======  ===========================

If the first synthesis gives more flops at a level, its chain count in
``pse_pkg`` is raised. In ``scan_shift``, ``scan_en`` is held at 1 and both
clocks run at 100 MHz, so a full load takes 4 us.

Vt and area
-----------

* LVT is the main flavour, and every flop and clock buffer is LVT.
* SLVT is used on critical paths only, at most 25% of the cells.
* Hold buffers take less than 10% of the cell area.

Planned figures
---------------

The measured column is filled in from the build.

=====================================  ========================  ========
figure                                 planned                   measured
=====================================  ========================  ========
cells (top, engine, table, tile)       12,000, 22,000, 18,000,   open
                                       118,000
``OFFSETS``                            16                        open
tile box and notch                     380 x 310 um,             435.888 x 332.64 um,
                                       190 x 155 um              212.544 x 170.64 um
engine and table outlines              73 x 143 um,              open
                                       198 x 126 um
partition utilization                  53%                       open
longest H-tree branch                  290 um                    329.3 um (estimate)
insertion delay                        at most 600 ps            open
SRAM clock offset at FF and SS         45 ps, 80 ps              open
macro power                            28 mW                     open
scan chains                            56                        open
``ingress_gbps`` (workload run)        256                       open
=====================================  ========================  ========
