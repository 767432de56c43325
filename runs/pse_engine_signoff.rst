Engine sign-off run
===================

The first whole run of ``signoff run signoff/pse_engine.toml --record`` on
the routed engine (``build/pse_engine/6_final.odb`` and its GDS, from the
back-end stages at commit 83f7c43) ended with SIGNOFF OPEN: 24 checks pass
and the three that fail are on the open list. The first attempt also failed
``structure`` on eight unread inputs, which are bits 13:12 of each entry on
``lkp_rsp_data``. The interface note reserves those bits and the walker
ignores them, so they are now listed under ``[[allow]]`` with that reason.

Passing checks include bench, coverage and mutants (27 of 30 and 19 of 20),
gatesim (24 items, synthesized and final netlist), equiv, rtl, crossings,
placement, grid, macros, power (13.4 mW), ir, drc (36 of 140 windows,
12,446 markers in rules that stock blocks break too), lvs, clocks, sdc,
constrained and exceptions.

The open items, as the tool printed them:

::

  fail rules/Metal_Spacing/M4: 1 ... g_buffer[0].u_sram.read_data[0] and inst:g_buffer[1].u_sram.u_macro
  fail rules/Short/M4: 1 ... g_buffer[1].u_sram.read_data[46] and inst:g_buffer[1].u_sram.u_macro
  fail setup/func/SS: -0.037926 ns ... cfg_addr[7] to cfg_addr_q[7]$_DFF_P_/D; 31 of 7621 endpoints miss
  fail hold/func/FF: -0.009044 ns ... operand_window[42]$_DFFE_PN_/QN to candidate[306]$_DFF_P_/SI
  fail slew/func/SS: 227 pins over; worst _32810_/B 0.6236 ns (at most 0.32)
  fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0] ...

Causes, from the reports:

* The setup misses are input paths. The SDC's 30 ps input hold margin took
  three to four HB4 delay cells on each input, and with 600 ps of input
  delay those cells use up the setup margin.
* The slew misses remain because the repair after routing ran on
  global-route parasitics only. An ECO round on the extracted SPEF has not
  been run.
* The two M4 markers sit on the west edge of the second SRAM, where the
  router left them after 64 passes.
* Each chain's last flop drives its ``scan_out`` port directly.

============================  ===================  ===================
figure                        first run            with the allow list
============================  ===================  ===================
checks passed                 23                   24
structure                     fail (8 inputs)      pass
setup slack, SS               -37.9 ps             -37.9 ps
hold slack, FF                -9.0 ps              -9.0 ps
power                         13.4 mW              13.4 mW
============================  ===================  ===================

Not run here: the table and the top, whose layouts are not final.

Run after the ECO
-----------------

``signoff run signoff/pse_engine.toml --out build/signoff/pse_engine`` was run
again on the engine after the ECO stage (``5_2_eco.odb`` through fill to
``6_final.odb``, its GDS and views; the run record of the engine ECO has the
details), with the flow changes not yet committed. It ended SIGNOFF FAIL
with 24 checks passed. Four checks failed:

===============  ==============================================================
check            what failed
===============  ==============================================================
routing          only the pending row of the two M4 markers, under which
                 nothing fails now
electrical       the pending row of the ``scan_out`` buffers, under which
                 nothing fails now, and slew in both modes: 159 pins at SS,
                 135 at TT and FF (worst ``_43280_/A`` 0.723 ns at SS)
slack            the pending setup row, under which nothing fails now, and
                 hold at FF in both modes: -2.6 ps on one scan hop
record           setup slack moved from -0.038 ns to +0.002 ns
===============  ==============================================================

::

   fail slew/func/SS: 159 pins over; worst _43280_/A 0.7234 ns (at most 0.32)
   fail hold/func/FF: -0.002627 ns (at least 0), u_pattern_regs.pending[375]$_SDFF_PP0_/QN to pattern_value[38]$_SDFF_PP0_/SI; 1 of 7621 endpoints miss
   fail setup_slack_ns: 0.002178, recorded as -0.037926 (within 0.02)

The slew misses now sit mostly behind buffers that the ECO's own
``repair_design`` inserted without parasitics on the nets it made. The
hold miss is a new endpoint, not the one on the open list.

=====================  ===============  ===============
figure                 first run        after the ECO
=====================  ===============  ===============
checks passed          24               24
setup slack, SS        -37.9 ps         +2.2 ps
hold slack, FF         -9.0 ps          -2.6 ps
slew pins, SS          227              159
router markers         2                0
wire length            308,555 um       312,490 um
power                  13.4 mW          13.4 mW
=====================  ===============  ===============

Recorded run after the ECO
--------------------------

The run was repeated with ``--record`` on the same databases, after the
stale rows had left the open list. It ends SIGNOFF OPEN with 25 checks
passing, and its figures replace the engine's rows in ``runs/signoff.csv``.
The two open checks are the slew and hold rows above::

   SIGNOFF OPEN pse_engine (not signed off): 25 passed; open: slack, electrical

DRC ran on 36 of the 140 windows that the tool draws by default.
