Own targets and flat timing
===========================

Sign-off judges each level of the tile on its own, so the targets that
span the hierarchy or that sign-off does not measure are checked by two
scripts of ours. ``scripts/check_targets.py`` reads the databases of one
level (``engine``, ``table`` or ``tile``) and prints one line per item with
the figure, the limit and PASS or FAIL, and it exits non-zero when any item
fails. ``scripts/flat_timing.tcl`` times the whole tile in ``sta`` with the
partitions' netlists in place of their abstracts, one session for each
corner and mode. The make rules are in ``flow/targets.mk``.

Every figure below was measured on placed databases, before clock tree
synthesis, hold repair and routing. They are estimates and none of them
is a sign-off figure.

Items
-----

=======================  ==========  ===========================================  ===============
item                     levels      measured on                                  limit
=======================  ==========  ===========================================  ===============
``utilization``          engine,     cells, taps and macros over the core          53.0%
                         table
``slvt``                 each level  cells ending in ``_ASAP7_75t_SL``             25% of cells
``slvt_whole``           tile        top cells plus four engines and the table     25% of cells
``hold_buffers``         each level  instances named ``hold<N>``                   under 10% of
                                                                                   cell area
``hold_buffers_whole``   tile        as above, four engines counted                under 10%
``channels``             tile        widest free space between the partitions      12 um
``tap_arrival``          tile        clock arrival at the five partition pins,     20 ps spread
                                     SS and FF
``insertion_delay``      tile        latest flop clock arrival, flat, SS and FF    600 ps
``flop_skew``            tile        latest less earliest flop arrival, flat       100 ps
``clock_slew``           each level  only where an SDC sets
                                     ``set_max_transition -clock_path``
``ir_drop``              each level  printed from sign-off's ``report.json``       0.5% and 2.0%
=======================  ==========  ===========================================  ===============

Fill and decap are left out of every count. Taps count towards utilization
only, as in the sign-off placement figures. The utilization is judged at
the tenth of a percent to which the runs record it, and we allow no other
tolerance. The planned placement already sits at 52.3% to 52.6%, and clock
buffers and hold buffers still have to fit, so a wider tolerance would only
hide growth.

Hold buffers are found by name. ``repair_timing -hold`` names each buffer
it inserts ``hold<N>``. We confirmed this on the installed OpenROAD by
running hold repair at FF on a copy of the placed engine: all 1,049 new
instances were named ``hold<N>`` (``HB4xp67_ASAP7_75t_L`` cells in that
trial). A buffer that a later ECO adds under another name is not counted.
Before the final database exists the item fails, because a placed database
has had no hold repair.

A channel is measured as the side of the largest empty square in the die
outline (notch included) after the partitions and the top's south and west
strips are taken out. A ray cast from a partition side measures the length
of a channel that meets it, not its width. The first version did that and
reported the 146.88 um run of the channel between E2 and E3 as the width of
the channel north of the table. The facing gaps between partition pairs are
printed as well.

The tap arrivals are taken in a session of the top alone, with the
partitions' Liberty views, because in the flat netlist the partition clock
pin is a hierarchical pin and carries no arrival. Insertion delay and skew
come from the flat summaries of ``func`` mode. Both use the late rising
arrival of a propagated clock tag at every flop clock pin, so they carry
the 5% late derate. The flops of ``s_axil_aclk`` count too, from their own
clock pin, and SRAM and clock-gate pins are left out. The SRAM clock
latency is printed beside them. A summary older than any netlist or SPEF
that it was made from is refused.

No SDC in ``flow/sdc`` sets ``set_max_transition -clock_path``, so the
clock slew item passes as not applicable and says so. If one is added, the
item fails until a measurement is written.

Flat timing
-----------

Each session reads the Liberty of one corner, the three netlists, the
parasitics and ``flow/sdc/pse_tile.sdc`` in one mode. The 10% derate on the
typical-only SRAM views is set again, since the partition SDCs are not
read. The session writes ``build/targets/flat_<stage>_<mode>_<corner>.txt``
with the worst setup and hold slack, the worst slack between every pair of
partitions (and the top), the hold slack and clock latency of every SRAM
and the flop latencies. It exits non-zero on negative slack or on a missing
input.

With ``FLAT_STAGE=final`` it reads ``build/<level>/6_final.v`` and
``build/signoff/<level>/parasitics/<corner>.spef`` and propagates the
clocks. With ``FLAT_STAGE=placed`` it reads netlists and SPEF that
``scripts/flat_netlist.tcl`` writes from each placed database with
``estimate_parasitics -placement``, the clocks stay ideal, and the summary
says so.

The partitions' SPEF must be joined to the top's on the partition pins. We
first read them with ``read_spef -path u_engine0`` and so on, as the
sign-off notes on levels suggest, and found that the driver on either side of a partition pin then
sees only its own side of the net. A path from the top into the engine
showed no wire delay to the engine's flop and only the top's capacitance:

.. code-block:: text

     7.50  115.95   77.66  324.10 ^ _4637_/Y (INVx1_ASAP7_75t_L)
                                    engine_pkt_valid[0] (net)
           115.95    0.00  324.10 ^ u_engine0/pkt_valid_q$_DFF_P_/D

OpenSTA looks parasitics up by the connected net highest in the hierarchy,
and keeps a network read with ``-path`` under the partition's own net, so
the two halves never meet. ``scripts/merge_spef.py`` now joins the pieces
of each boundary net into one network under that highest net, and the same
path reads:

.. code-block:: text

    10.23  150.02  124.94  338.33 ^ _4637_/Y (INVx1_ASAP7_75t_L)
                                    engine_pkt_valid[0] (net)
           152.10   10.31  348.64 ^ u_engine0/pkt_valid_q$_DFF_P_/D

For a driver inside a partition the load went from 1.22 fF to 26.74 fF.
``PARTITION_SPEF=path`` still reads the files apart, and the worst slack
between groups at SS in ``func`` mode compares as follows:

======================  ==============  ============
paths                   ``-path`` (ps)  joined (ps)
======================  ==============  ============
top to ``u_table``      272.4           -121.2
top to ``u_engine0``    112.9           -1.7
``u_table`` to top      -328.1          -441.1
``u_engine0`` to top    -387.4          -457.1
``u_engine2`` to top    -449.2          -506.6
setup TNS               -58,497         -63,822
======================  ==============  ============

Results on the placed databases
-------------------------------

The checks were run as ``make -f flow/targets.mk check-targets-LEVEL
TARGETS_STAGE=placed``, because the root Makefile does not include the file
yet. The engine and table were read from ``3_scan.odb`` and the top from its
``3_scan.odb``, all rebuilt while we worked, so the figures belong to those
snapshots.

==========  ===============  ========  =================  ================
level       utilization      SLVT      widest channel     hold buffers
==========  ===============  ========  =================  ================
engine      52.28%           6.45%                        not run
table       52.56%           9.73%                        not run
top         no limit         16.99%    10.80 um           not run
whole tile                   7.99%                        not run
==========  ===============  ========  =================  ================

Every channel between partitions is the planned 10.80 um. An earlier top
placement, read once during this work, had 12.60 um between the table and
the north engines and failed this item.

The flat placed run (``make -f flow/targets.mk flat-netlists-placed`` then
``flat-timing FLAT_STAGE=placed``) gave:

==============  ===========  ===========  ==========  ====================
session         setup (ps)   TNS (ps)     hold (ps)   SRAM hold, worst (ps)
==============  ===========  ===========  ==========  ====================
func SS         -1,069.1     -63,822      -10.2       65.6
func FF         -725.1       -17,600      -10.4       7.7
scan_shift SS   312.3        0            -10.2       65.6
scan_shift FF   397.4        0            -10.4       7.7
==============  ===========  ===========  ==========  ====================

The worst setup path runs from ``s_axis_tvalid`` to
``u_dispatch.credit[0][1]$_DFFE_PP_`` in the top, and the paths from the
partitions into the top fail by up to 507 ps. The hold figures come from
ideal clocks and only show the unrepaired scan inputs (``scan_in[0]`` to
``req_wdata[29]$_DFFE_PP_``). With ``make check-targets-LEVEL`` at the
default final stage, every item fails and names the missing
``6_final.odb``, ``6_final.v``, SPEF or flat summary.

Bad inputs
----------

``make -f flow/targets.mk check-targets-bad`` breaks one target on a copy of
a placed database with ``tests/cases/targets/make_bad.py`` and requires the
check to fail on that item. A placed copy stands in for the final
database so that hold buffers are judged.

=============  ================================================  ==============================
case           input                                             result
=============  ================================================  ==============================
utilization    1,435 extra flops in the engine                   FAIL utilization 56.00%
slvt           30% of the engine's LVT cells swapped to SLVT     FAIL slvt 34.51%
hold           3,952 ``BUFx4`` named ``hold<N>``                 FAIL hold_buffers 10.85%
channel        ``u_engine1`` moved 5.4 um east                   FAIL channels 16.20 um
clock_slew     an SDC with ``set_max_transition -clock_path``    FAIL clock_slew, not measured
flat timing    an empty build directory                          FAIL, netlist does not exist
=============  ================================================  ==============================

A run on the unchanged engine copy passes all four of its items. The
clock items need a built tree, which no level has yet. We exercised them
once by hand on the placed netlists and estimated SPEF linked into a
scratch ``6_final`` tree (``build/targets/bad/build``), so that the clocks
were propagated through the unbuffered clock nets. The flat run failed on
negative slack (setup -24,955.8 ps, hold -28,614.0 ps at SS), and the tile
check failed the tap spread (11,601.8 ps at SS), the insertion delay
(36,548.2 ps) and the skew (35,451.5 ps). This shows that those items read
and judge the figures, not that the figures mean anything.

Final partitions
----------------

``make check-targets-engine`` and ``check-targets-table`` were run on the
final databases (``6_final.odb``) after the ECO round, at commit 3501350,
with sign-off's reports of runs signoff-engine-3 and signoff-table-1 beside
them.

===============  ===================================  ===================================
item             ``pse_engine``                        ``pse_table``
===============  ===================================  ===================================
utilization      FAIL 56.06% (6,940.9 of 12,380.6)     PASS 41.01% (13,690.3 of 33,382.4)
slvt             PASS 5.70% (1,644 of 28,827 cells)    PASS 10.87% (1,698 of 15,623 cells)
hold_buffers     PASS 9.23% of cell area               PASS 4.73% of cell area
clock_slew       not applicable, no SDC limit          not applicable, no SDC limit
ir_drop          0.5% limit, judged by sign-off        6.97%, judged by sign-off
===============  ===================================  ===================================

The engine grew by 468 um2 of cells after placement (the tree, hold
repair and the ECO round), and its utilization is an open row. The table
passes the limit, but it sits well below the planned 53% for the routing
reason given under its outline. Hold buffers are counted by the
``hold<N>`` name, so any buffer that the ECO round added under another
name is left out of the share.

Routed tile
-----------

``make flat-timing`` and ``make check-targets-tile`` were run on the top of
run tile-route-3 (router stopped after four passes), with the sign-off
SPEF of runs signoff-engine-3, the second table run and signoff-tile-1.
Every session ran, and each failed on negative slack:

==================  ===========  ==========  ==================  ===========
session             setup (ps)   hold (ps)   flop latency (ps)   skew (ps)
==================  ===========  ==========  ==================  ===========
func, SS            -524.5       -58.3       452.2 to 656.9      204.6
func, FF            -225.9       -71.9       279.5 to 455.4      176.0
scan_shift, SS      446.6        -21.1       not measured        
scan_shift, FF      471.8        -62.7       not measured        
==================  ===========  ==========  ==================  ===========

In scan_shift only 6,926 of 19,327 flops had a propagated clock, so the
latency items were not measured there. Between partitions at SS, the worst
setup is -72.4 ps from the top into E0, and the worst hold is -58.3 ps from
the table into the top at SS and -71.9 ps at FF. Every SRAM input meets
hold at FF, by 13.8 ps at the least (the low SRAM of table bank 1).

The tile check failed these items:

====================  ==============================================  ==========
item                  measured                                        limit
====================  ==============================================  ==========
tap_arrival           188.4 ps at SS, 150.2 ps at FF (table 116.4     20 ps
                      ps, E2 304.8 ps at SS)
insertion_delay       656.9 ps at SS (455.4 ps at FF passes)          600 ps
flop_skew             204.6 ps at SS, 176.0 ps at FF                  100 ps
hold_buffers          11.07% of the top's cell area                   10%
channels              30.24 um free north of E0 and E1                12 um
====================  ==============================================  ==========

The SLVT share passes (4.41% at the top and 6.14% over the whole tile),
and so does the tile's hold-buffer share counted over every level
(8.94%). The channels between partitions measure 11.66 um side by side and
10.80 um stacked. The free space that fails lies between the engines' north
edges and the notch, where the south arm is as tall as the table.

Routed tile on both final views
-------------------------------

The same two targets were run on the top of run tile-route-6 (built on both
partitions' final views, router stopped after four passes), with the
sign-off SPEF of run signoff-tile-2 (runs flat-final-2 and
check-targets-tile-2):

==================  ===========  ==========  ==================  ===========
session             setup (ps)   hold (ps)   flop latency (ps)   skew (ps)
==================  ===========  ==========  ==================  ===========
func, SS            -788.2       -29.2       449.1 to 639.0      189.9
func, FF            -458.4       -30.4       276.8 to 430.0      153.2
scan_shift, SS      451.8        -22.9       not measured
scan_shift, FF      473.6        -26.3       not measured
==================  ===========  ==========  ==================  ===========

The worst func setup path runs from ``scan_in[18]`` into E1's chain
(``u_engine1/lkp_rsp_data_q[131]/SI``). The SDC makes the scan ports'
paths into the partitions false in func at the partitions' ``scan_in``
pins, and the flat netlist has no such pins (``sta`` warns that they are
no valid endpoints), so the exception does not hold there. The flat setup
figure therefore counts paths that the per-level sign-off excludes with a
written reason; the flat script does not yet carry the exception to the
chain's first flop.

====================  ==============================================  ==========
item                  measured                                        limit
====================  ==============================================  ==========
tap_arrival           89.8 ps at SS, 88.5 ps at FF (E0 187.9, table    20 ps
                      195.0, E1 210.4, E3 235.7, E2 277.7 ps at SS)
insertion_delay       639.0 ps at SS (430.0 ps at FF passes)          600 ps
flop_skew             189.9 ps at SS, 153.2 ps at FF                  100 ps
hold_buffers          11.84% of the top's cell area                   10%
channels              30.24 um free north of E0 and E1                12 um
====================  ==============================================  ==========

The SLVT share passes (9.12% at the top, 6.58% over the whole tile), and
so does the hold-cell share over every level (9.01%). The H-tree was
balanced to 15.8 ps on an M6 estimate; routed, its E2 branch arrives 90 ps
after E0's.

Fourth pass, built from a clean checkout
----------------------------------------

The flat script now makes the func paths from the scan ports false through
the partitions' ``scan_in`` pins, as the SDC does at the pins of the
partition views. On the top of run tile-route-9, with the sign-off SPEF of
runs signoff-engine-5, signoff-table-3 and signoff-tile-3 (runs flat-final-3
and check-targets-tile-3):

==================  ===========  ==========  ==================  ===========
session             setup (ps)   hold (ps)   flop latency (ps)   skew (ps)
==================  ===========  ==========  ==================  ===========
func, SS            -111.1       4.4         459.3 to 624.3      164.9
func, FF            128.6        -8.7        288.7 to 416.8      128.1
scan_shift, SS      450.9        18.6        not measured
scan_shift, FF      473.6        -6.8        not measured
==================  ===========  ==========  ==================  ===========

The worst func setup path runs from ``cfg_wdata[17]`` in the strip into
E0's input flop. The tap arrivals spread by 40.5 ps at SS and 45.6 ps at FF
(E2 latest at 244.9 ps at SS), the hold cells are 9.94% of the top's cell
area and 8.71% over the whole tile, and the widest free space is 11.66 um,
so the hold-cell and channel items now pass.

Third clean build, from make signoff
------------------------------------

``make signoff`` in a fresh clone (runs clean-build-3, flat-final-4 and
check-targets-tile-4) ran the flat sessions and the target checks on the
top routed clean and finished from its ECO round::

    flat   func SS setup -45.0 ps hold +15.7 ps   func FF setup +135.0 ps hold -4.9 ps
           scan_shift SS setup +450.1 ps hold +26.6 ps   scan_shift FF setup +473.2 ps hold +2.4 ps
    FAIL pse_tile tap_arrival SS: spread 49.3 ps (u_engine0 215.1, u_engine1 203.8, u_engine2 253.1, u_engine3 210.3, u_table 218.0 ps), limit 20 ps
    FAIL pse_tile tap_arrival FF: spread 53.0 ps (u_engine0 129.8, u_engine1 129.4, u_engine2 182.4, u_engine3 144.8, u_table 134.5 ps), limit 20 ps
    FAIL pse_tile insertion_delay SS: 619.8 ps latest of 19327 flops, limit 600 ps
    FAIL pse_tile flop_skew SS: 158.6 ps (461.1 to 619.8 ps), limit 100 ps
    PASS pse_tile insertion_delay FF: 383.7 ps latest of 19327 flops, limit 600 ps
    PASS pse_tile flop_skew FF: 94.2 ps (289.5 to 383.7 ps), limit 100 ps
    PASS pse_tile hold_buffers: 9.82% of cell area (2171 buffers, 221.6 of 2256.4 um2, such as hold3894), limit under 10%

The worst func setup path runs from the table's last scan flop to the top's
``scan_out[53]`` port, about 460 um of wire from the table's south edge to
the west edge; sign-off, which times the table by its Liberty view, reads
-11.0 ps on it. The worst func hold path lies inside E0, on the scan path
that the engine's own run misses by 7.1 ps. Against the fourth pass, the
taps spread wider (E2 again latest), and the engine under them is another
build (runs/clean_build.rst).

Routed tile after the closure pass
----------------------------------

``make check-targets-tile`` on the top of run tile-eco-5, with the flat
summaries of run flat-final-5 and the SPEF of run signoff-tile-10 (run
check-targets-tile-5; "Hold, clock tree and grid closure")::

    PASS pse_tile tap_arrival SS: spread 15.3 ps (u_engine0 255.6, u_engine1 240.6, u_engine2 255.9, u_engine3 254.4, u_table 254.0 ps), limit 20 ps
    FAIL pse_tile tap_arrival FF: spread 32.9 ps (u_engine0 148.3, u_engine1 142.7, u_engine2 175.6, u_engine3 174.2, u_table 152.5 ps), limit 20 ps
    FAIL pse_tile insertion_delay SS: 657.2 ps latest of 19327 flops, limit 600 ps
    FAIL pse_tile flop_skew SS: 158.8 ps (498.4 to 657.2 ps), limit 100 ps
    FAIL pse_tile flop_skew FF: 102.9 ps (299.3 to 402.2 ps), limit 100 ps
    FAIL pse_tile hold_buffers: 10.43% of cell area (2321 buffers, 236.9 of 2271.7 um2, such as hold3875), limit under 10%
    PASS pse_tile hold_buffers_whole: 8.79% of cell area (17031 buffers, 1732.0 of 19709.1 um2, such as hold3875), limit under 10%

The taps are trimmed at SS only. At FF the trimmed tap buffers of E2 and
E3 (BUFx8) come out about 25 ps later than the others. The taps now all
stand near the latest, about 36 ps later than the earlier ones did, so the
latest flop moved from 619.8 to 657.2 ps at SS; the flop skew at SS is
unchanged (158.6 and 158.8 ps). Flat hold passes at both corners
(+1.7 ps at FF).

Routed tile after the clock rework
----------------------------------

``make check-targets-tile`` on the top of run tile-eco-7, with the flat
summaries of run flat-final-6 (run check-targets-tile-6; "H-tree layers,
SRAM channel taps and insertion match")::

    PASS pse_tile tap_arrival SS: spread 7.3 ps (u_engine0 233.0, u_engine1 226.1, u_engine2 232.3, u_engine3 231.2, u_table 233.3 ps), limit 20 ps
    PASS pse_tile tap_arrival FF: spread 17.8 ps (u_engine0 133.1, u_engine1 138.4, u_engine2 150.9, u_engine3 150.0, u_table 140.7 ps), limit 20 ps
    FAIL pse_tile insertion_delay SS: 621.9 ps latest of 19327 flops, limit 600 ps
    FAIL pse_tile flop_skew SS: 136.4 ps (485.6 to 621.9 ps), limit 100 ps
    FAIL pse_tile flop_skew FF: 123.2 ps (283.3 to 406.5 ps), limit 100 ps
    FAIL pse_tile hold_buffers: 10.45% of cell area (2326 buffers, 237.4 of 2271.6 um2, such as hold3879), limit under 10%
    PASS pse_tile hold_buffers_whole: 8.70% of cell area (16817 buffers, 1710.1 of 19663.2 um2, such as hold3879), limit under 10%

The trim now weighs both corners, and the taps pass at both. E2 and E3
still come last at FF, by about 10 to 18 ps. The latest flop is 35.3 ps
earlier than after the closure pass, but the earliest moved less, so the
skew fell only to 136.4 ps at SS, and it rose to 123.2 ps at FF.

Open points
-----------

* The placed flat figures use estimated parasitics and ideal clocks.
* 100 drivers stay unannotated in the flat run. They are the
  ``cfg_rdata`` outputs of ``u_engine1`` to ``u_engine3``, which the top
  leaves open, and bits 0 and 1 of ``s_axil_araddr`` and
  ``s_axil_awaddr``, and none of them has a load. The table's
  ``scan_tie_0`` net is partly unannotated, because its name is also an
  instance name and OpenSTA takes its nodes for pins.
* The joining of SPEF files from sign-off's extraction is untested. It
  handles a name map, unit scaling and coupling capacitors that refer to
  other nets, but only the placement estimates have been through it.
* The tap arrivals use the partitions' Liberty views as the flow writes
  them, which must be rewritten from the final databases.
* The clock-path slew is not measured, which is allowed only while no SDC
  sets the limit.
* IR drop is printed from sign-off's report and not judged here. No level
  has a full sign-off report yet.
