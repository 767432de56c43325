Table sign-off run
==================

The first whole run of ``signoff run signoff/pse_table.toml --record`` on
the routed table (``build/pse_table/6_final.odb`` and its GDS, from the
stages in "Table clock tree and routing") took 7 minutes and
ended with SIGNOFF FAIL: 22 checks pass and five fail. None of the failing
items is on the open list yet. The run wrote its 15 figures to
``runs/signoff.csv``.

Passing checks include bench, coverage, mutants, gatesim, equiv, rtl,
crossings, structure, placement, grid, macros, lvs, routing (6 of 6, no
marker from the router), parasitics, corners, sdc, constrained, exceptions
and power (35.9 mW). Hold passes at every corner (+7.5 ps at FF).

Failing checks
--------------

==========  =====================================================  ===============================
check       item                                                   figure
==========  =====================================================  ===============================
slack       setup/func/SS                                          -110.4 ps, 1 of 6,162 endpoints
slack       output_setup/func/SS                                   -40.6 ps, 5 of 1,069 endpoints
slack       output_setup/func/TT                                   -1.1 ps, 1 endpoint
electrical  slew, both modes                                       95 pins at SS, 20 at TT, 17 at FF
electrical  port_buffers                                           9 inputs with no buffer
clocks      clock pin slew at TT, both modes                       70.3 ps against 60 ps, 1 pin
ir          drop/VDD, drop/VSS                                     6.95% and 6.97% against 0.5%
drc         M4.S.2                                                 108 markers in 72 of 357 windows
==========  =====================================================  ===============================

The lines as the tool printed them:

::

   fail setup/func/SS: -0.11037 ns (at least 0), req_group[23] to engine_row[17]$_DFFE_PP_/D; 1 of 6162 endpoints miss
   fail output_setup/func/SS: -0.040608 ns (at least 0), rsp_data[858]$_DFF_P_/QN to rsp_data[858]; 5 of 1069 endpoints miss
   fail slew/func/SS: 95 pins over; worst place5166/A 0.5624 ns (at most 0.32), _13029_/B1 0.5174 ns (at most 0.32)
   fail port_buffers: 9 ports meet logic with no buffer or pad between: req_group[24], req_group[28], req_group[31], ...
   fail slew/func/TT: 70.342 ps (at most 60), bank_data[240]$_SDFF_PP0_/CLK; 1 of 2509 pins over
   fail drop/VDD: 6.9534 % (at most 0.5), 48.7 mV at sram_clock_buffer_2 (27.351, 147.15)
   fail rule/M4.S.2: 108 of 'Min. horizontal spacing between M4 : 40nm' at (87.42, 67.45) in pse_table, ...

What the reports show so far:

* The setup miss is the input ``req_group[23]``, whose two HB4 hold cells
  stand high in the pin channel segment at x = 78 um. The second one drives
  65 um of wire down to the logic ("Table clock tree and routing",
  section ECO and final database).
* The output misses are E3 returns to the north edge (``rsp_data[858]``
  and four more), the kind of path that was also worst at global route.
* The drop peaks at the SRAM clock buffers at the top of the channel
  segments (``sram_clock_buffer_2`` at y = 147 um). These row segments are
  1.62 um wide and 85 um tall, and the repair at global route put more
  buffers there. How their rails join the grid was not traced.
* Every M4.S.2 marker lies on an SRAM edge that faces a pin channel (x =
  17.8, 69.3, 87.4, 120.8, 138.9, 172.3 and 190.4 um, y = 64 to 143.5 um).
  Each spans the 24 nm between the outer edge of an SRAM pin and the
  SRAM's own M4 obstruction, which starts 48 nm inside the macro. Whether
  the router's wire on the pin makes the difference was not checked.
* Nine ``req_group`` inputs drive logic without a buffer. The ECO stage
  buffers outputs only.

The slew misses were not traced further, and the DRC deck ran on a sample
of windows only (72 of 357), so the marker count of the whole die is not
known.

The table's settings now select the SRAM clock branch, which this run does
not contain. Its SRAM clock pins still hang on taps of the register tree.

Run with the open list
----------------------

The run was repeated on the same databases once the misses above stood in
the open list (run signoff-table-2). It ends SIGNOFF OPEN with 23 checks
passing, the record check among them::

   SIGNOFF OPEN pse_table (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical
