# Dolly-PSE

Dolly-PSE is the packet search and lookup tile of a network processor, built
in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. Packets of up to 2,048 bytes enter
on a 256-bit AXI4-Stream port and are dealt in rotation to four search
engines. Each engine scans its packet for four masked 8-byte patterns at 16
byte offsets a cycle and walks a radix tree on a 128-bit header key, held in
a shared table of 4,096 entries. One 64-bit result word leaves for each
packet, in arrival order. Software loads patterns and table entries over a
32-bit AXI4-Lite port.

The tile is a top (`pse_tile`) with two hardened partition types: the engine
(`pse_engine`, placed four times, two 64x256 SRAMs each) and the table
(`pse_table`, eight 256x128 SRAMs). The outline is an L with a notch at the
north-east corner for the cluster's cache slice.

The design is **not signed off**. Every level is routed to GDS and has a
whole sign-off run on record, and the RTL is frozen ("RTL freeze"). `make
signoff` has run end to end from a clean checkout (run clean-build-3,
"Partitions from a clean checkout"). Since then the engine is finished from
a sizing-only ECO round ("Hold, clock tree and grid closure"), the clock
structure was reworked ("H-tree layers, SRAM channel taps and insertion
match"), the table's clock pin moved to its north edge ("Table clock pin on
the north edge"), and the table got M4 straps across its pin channels and a
new insertion aim ("Channel straps, insertion match and the top's slew
margin"). The table's flops now come 7.2 ps after the engine's at SS and
16.0 ps at FF, its static drop fell from 14.87% to 0.58%, and every SRAM
pair leads its flops by more than 64 ps at FF. The top was rebuilt on that
table with its repairs aimed under the slew limit, and its slew misses fell
from 38 pins to 8. Every level ends SIGNOFF OPEN, every miss on the open
list (runs signoff-engine-10, signoff-table-14, signoff-tile-17). Parts of
the top's last build were placed and repaired on the table's earlier
views, which share its abstract (run tile-north-5). Since then the top's
feed points sit where each rail's M9 and M8 straps cross, a check of our
own reads the top's drop with each partition's power spread over its
area, and the ECO rounds of every level grow the drivers of nets over the
slew limit ("Top feed points, the top's IR check and driver sizing"). A
rebuild of every level on those changes did not reach sign-off. The table
below gives each target against the latest measured figure.

![Routed top on its L outline](runs/img/pse_tile_route.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, placed at SS | 1.0 GHz, WNS no worse than -50 ps | engine +124 ps, table 0 ps, top +5.6 ps | runs pd-engine-density45, pd-table-groute, tile-place-10 |
| core clock, routed at SS | 1.0 GHz | engine +9.7 ps; table -22.1 ps on its req_group inputs and -96.6 ps on 34 of its E3 returns; top -20.5 ps on s_axis_tvalid; flat timing -15.8 ps from the top into E0 | runs signoff-engine-10, signoff-table-14, signoff-tile-17, flat-final-8 |
| hold at SS and FF | met | engine +10.0 ps at FF; table +10.0 ps; top +9.8 ps; flat timing +7.6 ps at FF | same runs |
| ingress throughput | 256 Gb/s | 256 Gb/s, 64 cycles a 2,048-byte packet | testbench run workload |
| cells | about 118,000 | 117,809 synthesized (4 x 25,069 + 11,058 + 6,475) | synth rows (04df078) |
| OFFSETS | 12 to 20, 16 planned | 16 | "Trial synthesis" |
| utilization per partition | 53% | engine 55.99% routed (open row), table 40.99% (planned 39.8%, open row) | check-targets-engine-4, check-targets-table-3 on the final databases |
| plain channels | at most 12 um | 11.664 um side by side (11.64 um between the table and E0, moved onto the tracks), 10.8 um stacked; widest free space 11.66 um | check-targets-tile-4 |
| SLVT share | at most 25% of cells | engine 5.58%, table 10.07%, top 8.12% routed | check-targets-engine-4, check-targets-table-3, check-targets-tile-7 |
| hold buffers | under 10% of cell area | engine 9.17%, table 5.30%, top 10.04% routed (open); 8.82% over the whole tile | check-targets-engine-4, check-targets-table-3, check-targets-tile-7 |
| SRAM clock lead at FF | at least 45 ps | engine 56.4 and 59.7 ps on its extracted route; table 64.7 to 86.2 ps (119.4 to 143.9 ps at SS) | eco-engine-6, table-straps-1 |
| partition insertion delay | table matched to engine | flops 344.0 ps in the engine and 351.2 ps in the table at SS, 176.2 and 192.2 ps at FF, mean on their extracted routes: 7.2 and 16.0 ps apart, inside the taps' 20 ps | eco-engine-6, table-straps-1 |
| H-tree tap arrivals | within 20 ps | 12.3 ps at SS and 29.6 ps at FF on the routed top (open): E0 earliest after the markers stage routed its leg again (10.6 and 23.0 ps after the ECO round) | check-targets-tile-7 |
| insertion delay, flop skew | 600 ps, 100 ps | latest flop 613.4 ps at SS, skew 134.7 ps at SS and 125.6 ps at FF (open) | check-targets-tile-7, flat-final-8 |
| scan chains | at most 400 flops, one clock | engine 10 x 354, table 8 x 314, top 7 x 370 + 1 x 90 | "Scan chain stitching" |
| global route overflow | none | engine 0, table 0, top 0 | clean-build-3, table-straps-1, tile-north-5 |
| detailed route markers | none | engine 2 at an SRAM's pins (open), table 0 after its ECO round, top 0 after its markers stage (1 short after its ECO round) | eco-engine-6, table-straps-1, tile-north-5 |
| static IR drop | 0.5% in a partition, 2.0% at the top | engine 0.31%; table 0.58% on VSS at its clock buffers (VDD passes); top 8.41% on VDD and 6.56% on VSS at the table's supply pins with each partition drawn at one node (open, `tool:`); our own check with the partitions' power spread and the new feed points 1.80% on VDD and 1.35% on VSS, the top's own cells left out (estimate) | signoff-engine-10, signoff-table-14, signoff-tile-17, ir-tile-4 |
| line and branch coverage | 90% at every level | 100% and 100% at every level | coverage-freeze |
| sign-off | SIGNOFF PASS at every level | engine OPEN with 24 checks passing, table OPEN with 22, top OPEN with 20 | signoff-engine-10, signoff-table-14, signoff-tile-17 |

Figures that rest on placement parasitics or on the SRAMs' typical-only
timing views are estimates, and so is every timing figure here, since both
SRAM models have a typical view only. The CI checks (lock, design, bench,
coverage, mutants and early constraints at every level) pass, with the
top's mutants at 25 of 30 on the open list.

## RTL freeze

The RTL is frozen at commit 8169fc3. Coverage is 100% of lines and
branches at every level. The engine's outline is 94.608 x 136.08 um and
the table's 208.224 x 164.16 um. At 53% in every region the tile would
need a box of about 344 x 296 um with a notch of a quarter of it. It is
built as 435.89 x 336.96 um with a notch of 212.54 x 146.88 um, for the
reasons in "RTL freeze". From here an RTL change needs a reason
from a report, a review finding or a failing test.

## What is open

Misses stand in `signoff/pending` with their figures. The main ones are:

- static IR drop at the top: sign-off draws each partition's power at
  one node and reads 8.41% on VDD at the table's centre, a `tool:` row for
  which `make check-ir-tile` stands in (1.80%, run ir-tile-4, without the top's own
  cells, which it cannot yet read on the routed database); the table's
  0.58% on VSS at its clock buffers;
- the table's E3 returns (-96.6 ps on 34 ports), each driven by a small
  placement buffer over some 50 fF of wire, and its req_group inputs
  (-22.1 ps); the ECO round now sizes such drivers, and no table has been
  finished with it yet;
- the table's port buffer on req_valid[3]: the ECO round's input test is
  corrected, and no table has been built with it yet;
- the clock at the top: the latest flop, the flop skew across the tile,
  the taps at FF after the ECO round, the clock-pin slew at TT and the
  port skew;
- slew: the engine's placement buffers with about 20 sinks, the table's
  nets and 8 pins of the top's long repeater nets, on builds whose ECO
  rounds grew no driver (on a trial top the new sizing took 15 pins at SS
  to 5, run tile-sizing-1);
- one input of the top (-20.5 ps), M4 spacing at the table's SRAM edges,
  the H-tree's spacing markers on the north trunk, the router markers at
  the engine's SRAM pins, and the engine's utilization;
- flat timing (-15.8 ps into E0), the top's hold-cell share and its mutant score
  (25 of 30, against 26).

`runs/runs.csv` lists every run, and the records in `runs/` explain the
ones that decided something.

## Tools

The project needs `signoff` (the sign-off command installed on the
machine), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. No kit file is copied into the repository. Where the command
cannot serve the design, its row on the open list starts with `tool:` and
a check of ours stands in: the top's static drop, where the command draws
each partition's power at one node, is read by `make check-ir-tile`.

## Building and testing

The test command is

    make ci

which runs the model's unit tests, the four-state simulation, `signoff run
--only lock,design,bench,coverage,mutants` at every level, synthesis, the
engine through global placement with its gate on constraints, macros and
supplies, both partitions through placement with their timing views, the
engine's scan stitching and floorplan check, and `signoff run --early` at
every level. `.ci/run` calls it.

`make signoff` builds every level from a clean checkout to GDS, runs
`signoff` at each level and then the project's own scripts: the scan shift
simulation through every chain, on the stitched and on the routed databases
(`make scan-all scan-final-all`), the target checks that the command does
not measure (`make check-targets-engine` and the same for `table` and
`tile`), flat timing across the hierarchy (`make flat-timing`) and the
floorplan check and the top's IR check (`make check-ir-tile`, after the
sign-off runs, whose power it reads). Each sign-off and each own check is a target of its own,
so `make -k -j3 signoff` runs all of them when one fails. It takes about
four hours: its run from a clean checkout (clean-build-3, "Partitions
from a clean checkout") built the partitions in two hours and the top in
another two, through its route, its ECO round (`make eco-tile`), the stage
that routes the nets of the round's last markers again, from which the
top is finished, and its GDS.

Stages are make targets by level: `synth-engine`, `place-engine`,
`scan-engine`, `views-engine` and the same for `table`, and `place-tile` for
the top. `make scan-all` runs the scan shift simulation through every chain.
Builds go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the plan as the specification, with floorplan,
  clocking, power and scan.
- `doc/interface.rst`: ports, registers and results, enough to verify from.
- `doc/partitions.rst`: the ports between the top and the partitions.
- `doc/budgets.rst`: partition timing budgets.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review table.
