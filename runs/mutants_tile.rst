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

Bank grant order
----------------

Mutant 16 lets bank 3's round-robin pointer load in cycles without a
request, which clears it, so after an idle cycle the lowest-numbered
requester wins instead of the one after the last grant. The interface note
left the order of a commit and a lookup open, so no check could see this.
It now states the round robin as required behaviour (*Dolly-PSE
interface*, Bank arbitration): the pointer moves past the last grant and
holds through cycles without a request.

``test_bank_order`` ends ``test=walks``. After a core reset engine 0 gets a
one-beat packet whose walk reads group 0, then a second group, then the
race group 8 + b in bank b, while a TCMD commit rewrites the race group
with a new result index. The commit starts at a fixed ``s_axil_aclk`` edge
and the packet is moved against it one ``clk`` cycle at a time. The result
index shows which access the bank served first, so the order is seen at the
ports. Three short packets after each race packet keep the race on engine 0.

* With the second group in another bank, the race bank last granted the
  commit that set up the race group, so engine 0 wins a tie. A binary
  search finds the first delay at which the lookup returns the new group.
* With the second group in the race bank, engine 0 was granted last, so
  the commit wins a tie and the lookup must see the new group one cycle
  earlier. The delays one and two cycles before the first one found must
  return the new and the old group.

Both walks have the same number of levels and no contention, so the check
needs no latency figure. Only the tie moves the turn by one cycle. Banks 1
to 3 are checked. Bank 0 is left out, because every walk reads group 0
first and the configuration port can never be its last grant at the race.

We ran the new test on a copy of the RTL with
``tests/cases/mutants/m16.patch``, where only bank 3's pointer loads in idle
cycles (run bench-m16-1, a Verilator build of the bench with the command's
options, made outside the command). The sweep turns at delay 53 in every
bank, and bank 3 fails::

    bank 2: a lookup sent 53 cycles into the sweep is the first to see the commit
    [19505] check failed: bank 3: a lookup tied with a commit went first after an engine 0 grant
    bank 3: a lookup sent 53 cycles into the sweep is the first to see the commit

Sign-off now reports 16 as caught by ``test=walks``. Run mutants-tile-1 used
``signoff run signoff/pse_tile.toml -j 2 --only bench,coverage,mutants`` with
the default draw at 0dc0f05, and bench-engine-1 and bench-table-1 ran
``--only bench`` for the partitions.

=============================================  ===============  ==============
figure                                         signoff-tile-22  mutants-tile-1
=============================================  ===============  ==============
mutants, all modules                           25 of 30         26 of 30
mutants, control logic                         19 of 20         19 of 20
line and branch coverage                       100%, 100%       100%, 100%
bench simulation, all 12 runs                  2.73 s           3.05 s
``test=walks`` cycles                          14,195           20,556
bench items, ``pse_engine`` and ``pse_table``  15 of 15 each    15 of 15 each
=============================================  ===============  ==============

The partitions' row is from signoff-engine-12 and signoff-table-18 before
and from bench-engine-1 and bench-table-1 after. The mutant check itself
still reads FAIL in mutants-tile-1, with both bars met, because the open
row ``pse_tile:mutants`` has nothing left under it::

    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    pending/* fail nothing fails under the pending row pse_tile:mutants: remove the row

Survivors
---------

Four survivors over all modules are left. The bench may only drive and
read the tile's ports, and sign-off simulates each mutant on one flattened
netlist read without assertions, so neither an assertion nor a look at a
clock gate's enable can take part in the mutant check. A survivor that
changes nothing at the ports under the interface note's rules therefore has
no better test, and each of these is listed with its reason.

=======  ==================================  ==============================================
mutant   change                              why the ports cannot show it
=======  ==================================  ==============================================
5        ``~scan_active`` dropped from       The other terms of the finish condition cover
         engine 2's finish condition         the scan except in its first few cycles, and a
                                             walk cannot end that early because it needs a
                                             lookup round trip. Proved equivalent in
                                             cond-m5-1 (see Proofs).
11       engine 3's ``res_valid`` loses its  Differs only when a result is sent in the cycle
         reset                               the engine's reset arrives. That reset comes
                                             two cycles after the collector's, and the
                                             result station adds one, so the extra valid
                                             meets a collector that is in reset for at
                                             least 32 cycles. Only a core reset of about
                                             four cycles, which the note does not allow,
                                             would let it through (not run).
19       clock of engine 0's PMLO gate of    The word loads on the falling edge of its
         pattern 2 inverted                  write cycle instead of the next rising edge,
                                             with the same data. It is read only by a later
                                             read or PCOMMIT, each a separate access.
                                             The proof below cannot express a second edge.
21       ingress beat gate held open         The beat register also loads on idle cycles.
                                             Every consumer (packet bus, fill, key, length)
                                             acts only on the separate valid bit. The
                                             specification's clock gating is a power
                                             requirement that no port shows. See Proofs.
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

Proofs
------

``scripts/prove_mutant.py`` reads ``rtl/`` and a copy with one patch from
``tests/cases/mutants`` the same way. Every clock gate becomes an enable on
``clk``, and the SRAM macros and ``pse_axil`` are cut out. A cut instance's
outputs are inputs shared by both copies, and its inputs are outputs that
must agree, an SRAM's address only while it is enabled and its data only
while it writes. The proof therefore holds for every SRAM content and every
sequence of requests from the AXI4-Lite slave, which also leaves a single
clock. Yosys builds the miter, and abc searches 40 cycles for a difference
and then runs latch and signal correspondence and ``dprove``, all from the
all-zero start. The script prints PROVED, DIFFERS or UNDECIDED, and an
undecided proof leaves the mutant a survivor.

``scripts/prove_condition.py`` reads the RTL alone with the same cuts and
proves that a condition inside one instance never holds, with ``pdr``
after the same search. Survivor 5 changes the finish condition only in
states where ``busy & scan_active & ~window_pending & ~hit_pending &
~reduce_busy & walk_done & result_free`` holds in engine 2, so if those
states cannot be reached the mutant is equivalent.

==============  ==========================  ============================================  ==========
run             input                       result                                        CPU limit
==============  ==========================  ============================================  ==========
prove-m0-3      ``m0``, comment only        PROVED in 622 s                               900 s
prove-m22-1     ``m22``, caught mutant      DIFFERS in cycle 1 of the search, 3 s         900 s
prove-m20-2     ``m20``, caught mutant      UNDECIDED after 1,805 s                       1,200 s
prove-m21-1     ``m21``, survivor 21        UNDECIDED after 5,575 s                       5,400 s
cond-m5-1       survivor 5's condition      PROVED in 330 s, ``pdr`` 24 s                 3,600 s
cond-reach-1    engine 0's ``busy &         REACHED in cycle 17 of the search, 1 s        900 s
                scan_active & walk_done``
==============  ==========================  ============================================  ==========

Survivor 5 is therefore equivalent to the RTL at the tile's ports, for
every SRAM content and every configuration access. The ``pdr`` run closed
with an invariant of 540 clauses at frame 24::

    Invariant F[24] : 540 clauses with 0 flops (out of 10646) (cex = 0, ave = 360.77)
    Verification of invariant with 540 clauses was successful.  Time =     0.01 sec
    Property proved.  Time =    24.02 sec

A miter proof of ``m5`` with ``prove_mutant.py`` ran for 50 minutes of CPU
without an answer and was stopped once the condition was proved. The miter
of survivor 21 stayed undecided, most likely because its copies really
differ in the beat register and in everything that copies it (the packet
bus, the engines' input registers and the stations). Correspondence cannot
pair those registers, and the outputs agree only because nothing reads them
without a valid bit. The caught mutant ``m20`` stayed undecided as well,
which shows the limit of the search: a difference that needs a whole packet
to reach the ports lies beyond its 40 cycles. prove-m21-1 ran the proof
step of 06e9d5b without the search, and the other runs the scripts of
16a5581.

The first miters were wrong and were rebuilt before any of these runs. One
compared no output at all because of its X handling, and one gave every
register a free start, so the comment-only patch differed in its first
cycle. A third compared the SRAM pins in every cycle, and survivor 21 then
differed in its third cycle, which we take to be the write data that
follows the beat register (the trace was not read).

Sign-off replaces a mutant only on its own prover's word, and it has no
setting that takes a proof from elsewhere, so a proved survivor stays in
the count. Its prover has 20 s of CPU for each mutant in mutants-tile-1 and
left 5 and 21 undecided.

ID value in the package
-----------------------

Both benches read the ID register, but they compared it with ``ID_VALUE``
from ``pse_pkg``, the constant that the RTL drives. A wrong value in the
package moved the design and the benches together, so every run passed with
it. The benches now hold ``SPEC_ID``, the value of *Dolly-PSE interface*
(Registers), as their own constant. ``tests/cases/mutants/pkg_id.patch``
changes the package's value to ``0x5053_4500``.

On a copy of the checkout with that patch, ``signoff run
signoff/pse_tile.toml --only lock,design,bench`` failed 7 of its 16 bench
items (bench-pkg-id-1), each on an ID read::

    [230] check failed: read of 000 gave 00 50534500, expected 00 50534501
    [1758] check failed: read presented at the end of the core reset gave 00 50534500

and the four-state simulation failed on its register read (xcheck-pkg-id-1).
On the unpatched checkout the same bench passed 16 of 16 and the four-state
simulation passed. ``make ci`` now applies the patch and passes only when
the four-state simulation fails with the wrong ID, so the test is seen to
catch the fault at every run. The partitions' benches are the same bench
and were not run on the patched copy.

Open
----

* Survivors 5, 11, 19 and 21 stay in the count over all modules (26 of
  30) and 104 in control logic (19 of 20). Both bars are met. The open row
  ``pse_tile:mutants`` has nothing under it and has to leave the pending
  list, since the check reads FAIL on that row alone (mutants-tile-1).
* Survivor 5 is proved equivalent (cond-m5-1), but sign-off counts it until
  its own prover decides it. More patience at the top would give that
  prover more time. We did not try it, because the configuration is not
  ours to change.
* Survivor 21 is undecided (prove-m21-1). No port can show the gate held
  open, so the specification's clock gating rule has no check in the
  bench.
* Survivor 19 has no proof, because both scripts read every gated register
  as clocked on the rising edge of ``clk``.
* Survivor 11 would need a core reset shorter than the interface note's 32
  cycles. No run tried one.
* Both scripts cut out ``pse_axil``, so they say nothing about a mutant
  inside it.
* Gate-level simulation with the new bench passed 24 of 24 items on the
  synthesized and final netlists of the build of record (run
  gatesim-tile-1, ``--only gatesim`` with ``build/`` linked to that build).
