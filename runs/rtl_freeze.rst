RTL freeze
==========

The RTL is frozen at commit 8169fc3, the last commit that changed
``rtl/`` (tree 7afbcd4). The first pass through layout, the sign-off runs
and the target scripts called for no RTL change: every miss found since
then lies in the flow, the constraints or the floorplan. From here an RTL
change needs a reason from a report, a review finding or a failing test,
and the commit that makes it names that reason.

Coverage
--------

Line and branch coverage of the self-checking top-level testbench (12
runs), from ``signoff run --only coverage`` on the frozen RTL with the
bench of commit 5d8c0d6. CI runs the same check at every level.

=============  ===================  =====================
level          lines                branches
=============  ===================  =====================
``pse_engine`` 100% (291 of 291)    100% (127 of 127)
``pse_table``  100% (108 of 108)    100% (34 of 34)
``pse_tile``   100% (595 of 595)    100% (234 of 234)
=============  ===================  =====================

Partition outlines
------------------

The outlines below are final. Utilization counts standard cells, taps and
macros over the core, with the cell area of the scan netlist and the
allowance for the tree and repair that the floorplan stage adds.

=============  =====================  ==================  ====================
partition      outline (um)           core (um2)          planned utilization
=============  =====================  ==================  ====================
``pse_engine`` 94.608 x 136.08        12,381              52.4%
``pse_table``  208.224 x 164.16       33,382              39.8%
=============  =====================  ==================  ====================

The table's outline is set by the east-west routing tracks that the
crossbar needs under its SRAM row, not by its area, and it misses the 53%
target. This stands as an open item.

Tile bounding box
-----------------

At 53% in every region, the tile needs this much core:

==========================  ==================  =================
region                      content (um2)       core at 53% (um2)
==========================  ==================  =================
engine, each of four        6,482               12,231
table                       13,274              25,046
top logic (scan netlist)    1,220               2,302
total                                           76,271
==========================  ==================  =================

With the notch a quarter of the box, as the floorplan plan has it, that is
a box of 101,694 um2, or about 344 x 296 um at the plan's aspect ratio. The
tile as built (floorplan stage of the top at the freeze) is a box of
435.89 x 336.96 um with a notch of 212.54 x 146.88 um. The difference comes
from the table's slot, the channels of 11.664 um between side-by-side
partitions and 10.8 um between stacked ones, and the south and west strips
that carry the top's ports and stations.
