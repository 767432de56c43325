Engine ECO after routing
========================

The routed engine (``build/pse_engine/5_route.odb``) was repaired on its
extracted parasitics and routed again where it changed, giving
``build/pse_engine/5_2_eco.odb``. ``finish.tcl`` now reads that database
(``FINISH_DB``, set by the ``6_final.odb`` rule), so fill, GDS and the final
views follow the ECO. The stage is ``flow/pd/eco.tcl``, run by
``make eco-engine`` at 4 threads, and it serves the table as well. Its
level settings are the ``eco_*`` variables of ``flow/pd/<level>.cfg.tcl``.

The stage
---------

Each database is extracted with the platform's rules in a session of its
own and the SPEF is read into SS and FF. The SDC is then read again, because
the port budgets count from the mean clock arrival that it takes as it is
read. Read before the SPEF, the inputs were timed against 335.6 ps in place
of 345.8 ps at SS, so the flow showed -28.4 ps where sign-off showed
-37.9 ps. ``finish.tcl`` now reads the SDC again after its SPEF too.

A round then makes these edits inside an incremental global route:

* the macro moves listed in ``eco_macro_moves``, each with the supply vias
  over it;
* on every setup path under the margin, HB delay cells become BUFx2 as long
  as the hold slack through the cell, less its whole delay at FF, stays
  above the hold margin;
* ``repair_design`` with 10% slew and capacitance margins;
* a BUFx2 beside every output port that no buffer or inverter drives;
* ``repair_timing -setup`` at SS and ``-hold`` at FF, both with 10 ps of
  margin and the HB cells freed for hold.

Only new and resized cells are legalized, with every other cell locked. The
nets whose pins changed or moved, and the nets named in the last router
report, lose their wires, and ``detailed_route`` routes them again. If it
stops with DRT-1231, that pin's net is rerouted too and the route starts
again. Slack, failing endpoints, slew and capacitance violators and router
markers are written before and after each round to ``5_2_eco.rpt``.

Causes and fixes
----------------

The 227 slew misses at SS came from the repair after routing, which saw
only global-route parasitics. ``repair_design`` on the SPEF found 77 nets
over the limit, inserted 57 buffers and resized 7 cells.

The ten ``scan_out`` ports were driven straight by the last flop of each
chain, which also drives logic. Each now has its own BUFx2.

The 31 setup misses were inputs such as ``cfg_addr[7]``, with four HB4
cells each (82 to 90 ps apiece at SS, 31 to 34 ps at FF) against 67 ps of
hold slack at FF. 60 of these cells became BUFx2, which closed setup.

The -9 ps hold miss on ``operand_window[42]`` into ``candidate[306]/SI``
took one of the 94 hold buffers of the round.

Of the two M4 markers at ``g_buffer[1]``:

* ``read_data[46]`` ran up an M5 track at x = 60.300 um over the SRAM's
  west edge and dropped a VIA45 there, whose M4 enclosure (60.277 to
  60.323 um) lies inside the SRAM's M4 obstruction. Its wires were removed
  and it routed clean.
* the two SRAMs were stacked with no gap, so ``rd_out[0]`` of
  ``g_buffer[0]`` sat 48 nm above the M4 obstruction of ``g_buffer[1]``.
  The technology LEF asks 72 nm next to a shape wider than 25 nm, and every
  wire or via on that pin breaks it. ``g_buffer[0]`` was moved up one M4
  pitch (48 nm), with its 732 supply vias, which keeps its pins on the M4
  tracks. Its top edge is now 24 nm above the core, still inside the die.
  The placement of a later full run should leave that pitch in
  ``flow/pd/macros.py``.

Three things were found while the stage was brought up:

* ``extract_parasitics`` rewrites the wires of the database it runs on and
  drops the router's 51,323 patches. Routed on after an in-session
  extraction, the router counted 666,188 markers a third of the way into
  its first pass. Extraction now runs in a child session.
* with the guides of untouched nets cleared, the router stalled at 192
  markers after eight passes. Kept, as the global route leaves them, it
  converged.
* one run stopped in its third pass with DRT-1231 on
  ``u_scan.u_shift_align.candidate[95]/SI``, a pin of an untouched net. That
  net is listed in ``eco_reroute_pins`` and is routed again from the start.

Run
---

The run that landed made 229 cell changes and routed 981 nets again. Its
passes went from 10,042 markers to 1,253, 198, 37, 3 and, after 29 passes
and 47 minutes, none. The database, views and GDS were then made with

::

   make -o build/pse_engine/5_route.odb final-engine gds-engine \
     final-views-engine runs/img/pse_engine_route.png THREADS=4

From the log of ``5_2_eco``:

::

   moved g_buffer\[0\].u_sram.u_macro by 0 48 dbu with 732 supply vias
   hold cells swapped on setup paths: 60
   [INFO RSZ-0038] Inserted 57 buffers in 77 nets.
   port buffers inserted: 10
   [INFO RSZ-0032] Inserted 94 hold buffers.
   round 1: 229 cells changed, 981 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

=========================  ==============  ==============
figure                     ``5_route``     ``5_2_eco``
=========================  ==============  ==============
setup WNS SS (ps)          -38.6           +2.2
setup TNS SS (ps)          -528.3          0
setup endpoints failing    31              0
hold WNS FF (ps)           -9.0            -2.6
hold endpoints failing     1               1
slew violators SS / FF     227 / 98        159 / 135
worst slew SS (ps)         624             723
router markers             2               0
cells (no fill, no taps)   28,666          28,827
hold buffers (area)        9.06%           9.23%
SLVT cells                 5.60%           5.70%
=========================  ==============  ==============

Both columns are from the stage's own sessions (``5_2_eco.rpt``), apart
from the cell, hold buffer and SLVT counts before, which are those of
``5_1_groute.rpt`` (routing changes no cell). The pins
of ``pse_engine.lef`` from ``write_abstract_lef`` are the same as before:
the PIN sections of the old and new LEF are identical, and the same
comparison flags one pin moved by 48 nm in a copy.

Open
----

Slew is worse after the round. Most of the 159 pins at SS are driven by
the round's own buffers (``wire7647``, ``load_slew7669`` and the like),
which ``repair_design`` placed while the nets it made had no parasitics at
all (EST-0027), so the routed wires behind them are far longer than it
assumed. The next round should estimate changed nets from placement and
keep the SPEF on the rest, that is ``estimate_parasitics -placement``
ahead of ``read_spef``. This was not run.

The new hold miss (-2.6 ps) is a scan hop, ``pending[375]`` into
``pattern_value[38]/SI``, which had more than the 10 ps margin on the SPEF
of ``5_route``.
