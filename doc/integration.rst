Dolly-PSE integration notes
===========================

Dolly-PSE is delivered as one hard macro with an L-shaped outline, and the
processor carries sixteen copies. Inside, the tile holds four engine
partitions, one table partition and the top logic, and it is timed flat
across both levels before hand-off. The outline, cell counts and other
figures are given as planned and measured in *Dolly-PSE specification*
(Planned figures). The ports and their behaviour are in *Dolly-PSE interface*.

Hand-off views
--------------

==================  ==========  ==========================================================
view                format      content
==================  ==========  ==========================================================
layout              GDS         the whole tile, partitions merged
abstract            LEF         bounding box, pins, obstructions, VDD and VSS on M9
timing model        Liberty     one view for each of the slow, fast and typical corners
netlist             Verilog     the top and both partition types, scan stitched
parasitics          SPEF        the top and each partition, for each corner
constraints         SDC         ``func`` and ``scan_shift``
clock               script      the H-tree script and its tap-arrival report
budgets             RST         *Partition timing budgets*
==================  ==========  ==========================================================

Each Liberty view is written in a session with only its own corner
loaded, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold at the next level. The SRAM views are
typical only, so every figure that rests on them is an estimate, and the
sign-off derate on them is 10%.

Placement
---------

* The notch at the northeast corner holds the cluster's cache slice. Its
  edges carry no pins, and the abstract has no pin or obstruction in it on
  any layer. A tool that treats a macro's bounding box as occupied must be
  told that the notch is free.
* The tile is placed in R0 or mirrored about its vertical axis, which moves
  the notch to the northwest. It is never rotated, because its cells,
  wires and edge pins keep the fixed layer directions of the technology.
* The tile routes signals on M1 to M7 and uses M8 and M9 for its power
  mesh. The processor routes no signal over the tile.

Pin sides:

========  ===================================================================
edge      signals
========  ===================================================================
south     ``s_axis_*``, ``m_result_*``, ``clk`` (centred), ``rst_n``
west      ``s_axil_*``, ``s_axil_aclk``, ``s_axil_aresetn``, ``scan_en``,
          ``scan_in``, ``scan_out``
north     none
east      none
notch     none
========  ===================================================================

Port timing
-----------

Every port is registered next to its pin, and every output comes straight
from a register. The budgets below are the delay outside the tile, counted
from the mean clock arrival at the tile's port registers. The tile is
timed with a ``BUFx2_ASAP7_75t_L`` driving each input and 10 fF on each
output. Minimum delays are 0 ps on both sides.

==================================  ================  ============  ============
ports                               clock             input         output
==================================  ================  ============  ============
``s_axis_*``, ``m_result_*``        ``clk``           450 ps        400 ps
``s_axil_*``                        ``s_axil_aclk``   1.0 ns        1.0 ns
``scan_in``, ``scan_out``,          both, in          2.0 ns        2.0 ns
``scan_en``                         ``scan_shift``
==================================  ================  ============  ============

Clocks
------

``clk`` (1.0 GHz) enters at the centre of the south edge and
``s_axil_aclk`` (500 MHz) on the west edge. The tile uses rising edges
only. The two clocks must arrive in phase at the pins, with every second
``clk`` edge on an ``s_axil_aclk`` edge, because the crossing between them
is timed as synchronous paths and has no synchronizer. The tile is timed
with no skew between the two pins, so any skew that the processor's clock
network leaves between them must be covered in the processor's timing of
the crossing paths.

Inside the tile the insertion delay of ``clk`` is at most 600 ps. The
Liberty views carry the measured latency, which the processor's tree must
balance against the logic that talks to the tile.

In ``scan_shift`` both clocks run at 100 MHz with ``scan_en`` held at 1.
In functional mode ``scan_en`` must be 0.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are active low and may be asynchronous to
the clocks, because each is synchronized inside the tile. Each must be held
for its minimum length and both clocks must run while either is low
(*Dolly-PSE interface*, Resets). The AXI4-Lite master must be reset
together with ``s_axil_aresetn``.

The table keeps its contents through every reset, while the patterns
return to zero after ``rst_n``. A core reset loses the results in flight,
and a stream source that keeps sending through it will see its next packet
flagged with ``after_reset``.

Power
-----

The tile has one supply pair (VDD, VSS), no power domains and no
retention. The processor's grid must feed each rail on the tile's M9
straps where they cross the same rail's M8 straps, at points 40 um apart
in both directions. The grid stage lists them
(``build/pse_tile/power_sources.toml``). From those points
the tile holds its own static drop within 2.5% of the supply on each rail,
and the drop in the processor's grid comes on top. The tile's power at the
workload is reported with the measured figures.

Test
----

The tile has 56 scan chains (``scan_in[55:0]``, ``scan_out[55:0]``), each of
at most 400 flops and one clock. The scan flop (``SDFHx1``) shifts its
inverted output, so the test program takes the inversion of each chain
from the final netlist. No test patterns are part of the hand-off.

What the processor provides
---------------------------

* ``clk`` and ``s_axil_aclk`` in phase at the tile's pins, both running
  during any reset, and both at 100 MHz in scan shift.
* Resets of at least the stated minimum length.
* Port timing within the budgets above.
* ``scan_en`` at 0 in functional mode.
* Supply feeds on each rail's M9 straps at their crossings with its M8
  straps, 40 um apart.
* No signal routes over the tile.
