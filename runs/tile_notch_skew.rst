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
against the -37.6 ps of its second round, which was not traced. The route,
the ECO round and sign-off were not run on the new outline.
