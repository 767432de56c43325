Design review
=============

Each row is a fault found by working a concrete case through the plan, with
its fix and the testbench run or flow check that must show the fix. The
first ten rows come from the review of the first plan, rows 11 to 14 from a
later review and are settled in *Dolly-PSE interface*, rows 15 and 16
from checking the floorplan of the plan, rows 17 to 26 from a reading of
the first full pass (the open list, the run records and the pictures), and
rows 27 to 31 from the review of the notch share and the clock pin skew.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - 
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With one word read every second cycle, 12 offsets compare only 24 of
       every 32 byte positions, so a pattern at byte 24 is never reported.
       At 20 offsets the extra comparators find nothing more.
     - serious
     - A byte pointer moves ``OFFSETS`` bytes a cycle and words are read on
       demand. ``OFFSETS`` is 12, 16 or 20, and the engine is synthesized at
       all three.
     - offsets run (every pattern at every offset of a 2,048-byte packet,
       word-straddling and last-word positions included), workload run
       (cycles per packet)
   * - 2
     - With 512-byte packets, engine 0 fills packet 4 while packet 0 is at
       level 5 of its walk, and levels 5 to 8 use the new key.
     - minor
     - Each buffer keeps its own key. The workload is back-to-back 2,048-byte
       packets with eight-level lookups, and the short-packet floor is
       stated.
     - mixed run (64-byte and 512-byte packets, every result against the
       model)
   * - 3
     - The table's returns to E0 and E1 leave through its east edge, where
       vertical M5 cannot carry pins.
     - minor
     - Partition pins on east and west edges are on M4, on north and south
       edges on M5.
     - CI floorplan check of pin sides and layers
   * - 4
     - ``rst_n`` falls while a table read-back waits in the bank arbiter. The
       core drops it and RVALID never rises. After ``s_axil_aresetn`` alone
       the core still holds the old answer and returns it for the next read.
     - serious
     - The core reset state reaches ``pse_axil`` as a timed path. Its ready
       signals are low during a core reset and a transaction without its
       response ends with SLVERR. The exchange is a level request and acknowledge that
       either side can recover, and both reset lengths are stated.
     - reset runs (each reset alone in each cycle of a read, a write and a
       read-back, at the minimum length, with an access in the first cycle
       after release)
   * - 5
     - A group whose default entry points to itself keeps engine 0 walking,
       the collector waits on engine 0 and ``s_axis_tready`` stays low. A
       reset does not clear the table, so the next such key stops the tile
       again.
     - serious
     - A walk ends at a result entry, at a group with no match or after 16
       groups, each with its own status.
     - walks run (a self-looping group, 16-level and 17-level chains, a group
       with no match, each followed by traffic that must complete in order)
   * - 6
     - The collector's valid bits are gated on push or pop, neither happens
       in reset, and from a random start ``m_result_valid`` rises with
       garbage in the first cycle after reset.
     - minor
     - Every clock-gate enable includes its domain's distributed reset.
     - four-state Icarus run, gate simulation from random starts
   * - 7
     - ``rst_n`` alone during beat 20 of a 64-beat packet lets beats 22 to 63
       in as a new packet with a wrong key. A packet of more than 64 beats
       wraps onto word 0 of its buffer.
     - minor
     - The first result after a core reset carries ``after_reset``. Beats
       past the 64th are dropped up to ``tlast`` and the result is flagged
       as truncated.
     - reset runs (``rst_n`` at several beats with the source sending),
       mixed run (2,049-byte packet)
   * - 8
     - The table needs about 25,000 um2 at 53% with its macros counted, and
       its SRAM row is 174 to 200 um long, against at most 148 um left in a
       quadrant of a 320 um box.
     - serious
     - The table's slot is sized from its SRAM row, the box grows, and
       utilization counts the macros.
     - floorplan and global route of ``pse_table`` alone with no overflow in
       the pin channels, CI floorplan check of utilization
   * - 9
     - An SRAM clock offset of 50 ps set at SS is about 29 ps at FF, while
       the typical-only hold of 50 ps stays. About 3,200 SRAM inputs miss
       hold at FF by 4 to 14 ps.
     - serious
     - The offset is specified at FF, at least 45 ps (about 80 ps at SS).
       What remains takes hold buffers within the 10% budget.
     - flat hold at SS and FF in both modes to every SRAM input, with the
       SRAM clock latency reported at both corners
   * - 10
     - The path from the table's output register to E0's return register,
       with no station, has about 50 ps of data delay at FF against about
       60 ps of hold, uncertainty, OCV and tap spread.
     - minor
     - Each partition's input budget includes a hold margin of 30 ps, and
       channels may hold hold buffers.
     - flat hold at SS and FF on every path between partitions
   * - 11
     - The scan and the key can use bytes beyond the end of the packet:
       stale words of an earlier packet, null bytes of a partial beat, a
       window that wraps after word 63, and key bytes of packets shorter
       than 16 bytes.
     - serious
     - The length is stored with each buffer. A hit counts only when the
       whole window lies inside the packet (o + 8 <= L), whatever the mask,
       and key bytes at or past L read as zero.
     - mixed run, offsets run
   * - 12
     - A core reset between an accepted AW and its W leaves the W to pair
       with the next AW, and every later write goes to the wrong address.
     - serious
     - AW and W are accepted together, only when both are valid.
     - reset runs with AW alone and with W alone
   * - 13
     - A group that software rewrites just after unlinking it can still be
       read by a walk in progress, which then takes the new contents.
     - minor
     - None in hardware. Software rewrites an unlinked group only 256 core
       cycles after the response of the unlinking commit, and that response
       follows the bank write. The longest walk is 224 cycles.
     - traffic run (table updates under traffic)
   * - 14
     - An unused entry and a default entry both have a zero mask, so a
       cleared entry matches every key.
     - serious
     - Each entry has a valid bit. A valid entry with a zero mask matches
       with length 0.
     - walks run
   * - 15
     - Four face-to-face pairs with 16 um pin channels make a table row of
       198 um, not 180 um. In a 360 um box E0 and E1 then get 63 x 143 um
       each, and at 0.11 um2 per cell an engine is at 61% against 53%.
     - serious
     - The box is about 380 x 310 um with a 190 x 155 um notch, unless the
       first synthesis brings the engine's placed area below 4,770 um2.
       Narrower channels are not used, because 11.6 um leaves about 560
       tracks for 534 pins.
     - CI floorplan check of utilization, global route of ``pse_table``
       alone
   * - 16
     - The engine copies may only be mirrored. If the lookup pins are put on
       the edge where E0 meets the table (its west edge), the same pins of
       E2 face the tile's west edge and those of E3 face E2, so the returns
       to both must run around an engine.
     - minor
     - The engine's packet, lookup, result and configuration pins are on its
       south edge toward the west end, which lies next to the table or the
       south strip in all four places.
     - CI floorplan check of pin sides and layers
   * - 17
     - The table's SRAM row, in bank order, stands between its crossbar and
       E2 and E3. About 1,280 nets cross the middle of its logic, the
       outline places 39.8%, and the E2 and E3 returns run down the pin
       channels on M3 at twice their distance (-176.7 ps on 55 ports).
     - serious
     - The row is ordered by bit slice, each half of an engine's returns
       leaves over the nearest block of its own slice, and the global router
       keeps M5 open over the SRAMs with M6 in its range at no capacity
       (*Table by bit slice*). Its build places 48.19% with no global-route
       overflow (open, with three builds in that record).
     - placement trials table-slice-48 to table-slice-488m6, builds
       table-slices-1 to table-slices-3, the table's sign-off run
   * - 18
     - The table's input req_valid[3] carries two delay cells of 218 and
       82 ps at SS and misses setup by 170.9 ps, while the first has 143 ps
       of hold slack at FF in sign-off.
     - serious
     - The ECO round added them on nets that its own input buffers had just
       made, which have no parasitics in the round. Hold repair now waits for
       a second round on the extracted route of the first
       (``eco_defer_hold``, ``eco_rounds 2``), and every round's route runs
       in a session of its own.
     - the ECO round of the next table build and its sign-off run
   * - 19
     - The tile misses its latest flop (635.8 ps), flop skew (140.8 and
       125.9 ps) and tap spread at FF (26.3 ps), and its taps' spread grows
       from SS to FF.
     - serious
     - Open. The branches differ in their mix of wide wire and cells
       (*Top H-tree*, run htree-report-2).
     - check-targets-tile, htree-report
   * - 20
     - The engine has a hold cell for almost every flop (9.79% of its cell
       area) and fills 56.54% of its core.
     - serious
     - Open.
     - check-targets-engine
   * - 21
     - M4.S.2 markers stand at the SRAM pins of both partitions, 24 nm
       between a pin access and the SRAM's M4 obstruction.
     - serious
     - Open.
     - sign-off drc at every level
   * - 22
     - The top's IR check leaves out the top's own cells, because it read
       179% at them on the routed database.
     - serious
     - The solver added each cell's own timing-engine power to the power that
       the check sets whenever a Liberty was read. The check now reads none,
       holds the current it draws to the power it sets, and covers the top's
       own cells (*The top's IR check on the routed top with its own
       cells*). It then found 13 ground straps without vias to M6 beside the
       table's north pins, which the grid now avoids.
     - check-ir-tile and its three bad cases (runs ir-tile-12,
       ir-tile-bad-liberty, ir-tile-bad-mesh-2, ir-tile-bad-feed-2)
   * - 23
     - Flat timing misses by 21.0 ps on E0's scan-out path, and four of the
       collector's clock gates stand in the channel between the table and
       E0.
     - minor
     - Open. The tree stage takes the clock gates 85 um up into the
       channel. Sent back to the strips after it, their registers arrived
       100 ps late behind the pads' wire (run tile-clk-merge-1), so the flow
       does not do so. The flat path is open.
     - floorplan check of the tile, flat-timing
   * - 24
     - The top's mutant score is 25 of 30 against 26.
     - serious
     - See the mutant record (*Top-level mutants*).
     - sign-off mutants of ``pse_tile``
   * - 25
     - The tile's box is 146,877 um2 against the goal of 128,000 um2.
     - minor
     - Open. On the table by bit slice the top's floorplan gives 435.89 x
       332.64 um, 144,994 um2, with the notch a quarter of the box (row 27).
     - sign-off goals of ``pse_tile``
   * - 26
     - The committed pictures show the partitions as hatched boxes and the
       top as one colour, so they show neither placement, routing nor the
       clock.
     - minor
     - Placement by unit, the table's returns, the top's H-tree with its
       stations and both congestion maps are drawn from the build
       (``make pictures-engine pictures-table pictures-tile``).
     - run pictures-5
   * - 27
     - The notch took whatever the slots left: 21.3% of the box in the build
       of record and 23.03% on the table by bit slice, so a cache slice
       drawn for a quarter of the box does not fit.
     - serious
     - E0 and E1 stand on the south strip, and the table with E2 and E3
       rises until the notch is 25% of the box within half a point, which
       the floorplan check now holds (*Dolly-PSE specification*,
       Floorplan).
     - runs fp-notch-old-1 and tile-fp-notch-1, floorplan check of the tile
   * - 28
     - With the table raised, the channel beside E0 ends 24 um under the
       table's top, and no branch to E3 fits in stages of 130 um.
     - minor
     - Stages of up to 140 um. The branches to E3 and the table are less
       even than the others (stages of about 53, 128 and 139 um), and their
       taps are judged at the tree and global route stages.
     - run tile-htree-notch-1, tap-arrival report
   * - 29
     - The crossing between ``clk`` and ``s_axil_aclk`` was signed off for no
       skew between the pins, and a processor tree that brings one pin 30
       ps late takes 30 ps off the hold of every crossing path in one
       direction.
     - serious
     - The tile tolerates 50 ps each way. The top's constraints add it to
       the uncertainty between the two clocks in both directions and
       modes, so hold is repaired and signed off with it.
     - run cross-skew-1, sign-off slack of ``pse_tile``
   * - 30
     - The skew figure stood in the specification alone, without corners,
       derates or mode, so the processor could not act on it or check it.
     - serious
     - The rule is in *Dolly-PSE interface*, Ports, and in the integration
       note: arrival difference at the pins within 50 ps at SS and FF, in
       both modes, with the processor's derates on the unshared paths.
     - none: a rule for the processor
   * - 31
     - The hold cost of the skew was estimated with ideal clocks, which
       leaves out the derate on two trees that share no cell (about 30 ps
       at FF) and puts the cost at half of what it is.
     - minor
     - The estimate is now one or two delay cells an endpoint, 17 to 25
       um2, 0.7 to 1.0 point of the top's hold-buffer budget (estimate).
       The routed top's hold and hold-cell share are the measure.
     - sign-off slack and target check of ``pse_tile``
