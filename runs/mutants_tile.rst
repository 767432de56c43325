Top-level mutants
=================

Sign-off draws 30 mutants over every module of ``pse_tile`` and 20 more in
control logic, and the top-level testbench must catch 26 and 14 of them.
With the bench as committed at ef8ccf7 it caught 25 and 18. We went through
every survivor against the RTL and the interface note and added one check,
for the only survivor that legal stimulus at the ports can show.

The new run used ``signoff run signoff/pse_tile.toml -j 2 --only
bench,coverage,mutants`` with the default draw, on the same RTL as the run
before it. The partitions share the bench, so it was also run with ``--only
bench`` for ``pse_engine`` and ``pse_table``.

=============================================  ========  =============
figure                                         before    after
=============================================  ========  =============
mutants, all modules                           25 of 30  25 of 30
mutants, control logic                         18 of 20  19 of 20
line and branch coverage                       not run   100%, 100%
bench time, all 12 runs                        2.53 s    2.80 s
``test=mixed`` cycles                          35,354    37,148
``test=mixed +seed=2`` cycles                  35,501    37,290
bench items, ``pse_engine`` and ``pse_table``  not run   15 of 15 each
=============================================  ========  =============

The before column is ``build/signoff/pse_tile`` and the after column is
``build/signoff/bench_tile``, ``bench_engine`` and ``bench_table``. The
control bar is met. The bar over all modules is still missed by one, and no
check written from the interface note can close it, because each remaining
survivor changes nothing that the note fixes at the ports.

Strobed pattern words
---------------------

Mutant 92 forces byte lane 3 of engine 1's PMHI word of pattern 0 to load
on every write. Only engine 0 answers configuration reads, so a read-back
never sees the other engines' staging registers. The check has to go
through a scan.

``test_pattern_strobes`` now ends ``test=mixed``. Every pattern word is
staged by two writes with complementary strobes, and the lanes that a write
leaves out carry the inverse of the wanted bytes. A second pass swaps the
strobes, so each lane of each word is left out of the last write once.
Every mask byte has at least one bit set. After PCOMMIT, each engine gets a
probe packet for each pattern, with one window per mask bit with that bit
flipped and then one window with every unmasked bit flipped. With the right
set only the last window hits, so a wrong value or mask bit in any engine
moves a first offset and the scoreboard flags the result.

We checked the new test on a copy of the RTL in ``build/bench_probe/rtl_m92``
where only engine 1's word 3 takes lane 3 on every write. Both mixed runs
fail there on the engine 1 copy of a probe, while the read-back through
engine 0 passes::

    [36000] check failed: result of packet 209 is 10ac1ffffffff8f0, expected 10ac1ffffffff920
    [36184] check failed: result of packet 209 is 10c83ffffffff900, expected 10c83ffffffff930

Sign-off now reports 92 as caught by ``test=mixed``.

Survivors
---------

=======  ==================================  ==============================================
mutant   change                              why the ports cannot show it
=======  ==================================  ==============================================
5        ``~scan_active`` dropped from the   The other terms of the finish condition cover
         engine's finish condition           the scan except in its first few cycles, and a
                                             walk cannot end that early because it needs a
                                             lookup round trip. The older draw record in
                                             ``build/mutants/pse_tile.csv`` has it proved
                                             equivalent.
11       engine 3's ``res_valid`` loses its  Differs only when a result is sent in the cycle
         reset                               the engine's reset arrives. That reset comes
                                             two cycles after the collector's, and the
                                             result station adds one, so the extra valid
                                             meets a collector that is in reset for at
                                             least 32 cycles.
16       bank arbiter pointer cleared on an  Changes which of two simultaneous requesters
         idle cycle                          goes first at the start of a busy stretch. The
                                             wait bound of four grants still holds. The note
                                             leaves the order of a commit and lookups open
                                             and gives latency only as upper bounds.
19       clock of engine 0's PMLO gate of    The word loads on the falling edge of its
         pattern 2 inverted                  write cycle instead of the next rising edge,
                                             with the same data. It is read only by a later
                                             read or PCOMMIT, each a separate access.
21       ingress beat gate held open         The beat register also loads on idle cycles.
                                             Every consumer (packet bus, fill, key, length)
                                             acts only on the separate valid bit.
=======  ==================================  ==============================================

The survivor in control logic is 104, bit 11 of the scan's ``remain`` stuck
at 0. The counter starts at no more than 2,040 and is negative only while the
scan is idle, where nothing reads it.

The older draw record also holds mutant 31 (``ack & ~req`` with ``ack``
stuck at 1 in ``pse_cfg_bridge``), drawn there in place of 5, which was
proved. It is not drawn now. It shows only if the core still owes
an answer when the slave accepts its first access after an
``s_axil_aresetn`` on its own. A probe bench with monitors on the bridge,
run on the real RTL over six of the twelve runs, measured the following:

* Table commands were answered at most 7 ``clk`` cycles after the bridge
  took them, and pattern accesses within 3.
* After a configuration reset, the earliest new access reached the bridge
  18 cycles after the request fell (``test=reset_axil``).

The configuration port waits at most four grants at a bank, and the slave
stays in reset for at least 8 ``s_axil_aclk`` cycles. A legal reset
therefore always outlasts the answer. We also tried a probe with a one-cycle
configuration reset, but the real RTL fails it as well, so it says nothing
about the mutant.

Open
----

* The bar over all modules (26 of 30) is not met with the default draw.
  Proving 5 would not close it either, because its replacement in the older
  draw is 31, which the ports cannot show.
* The new run used ``-j 2``. The prover's one-minute limit may settle
  mutant 5 differently with more cores.
* Gate-level simulation of the longer mixed runs was not run.
