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
whole sign-off run on record, and the RTL is frozen (runs/rtl_freeze.rst).
All three levels were rebuilt from committed files in a clean checkout.
The engine, now finished from its routed database, ends SIGNOFF OPEN with
23 checks passing, and the table ends SIGNOFF OPEN with 21. The top, with E0 and E1
raised under the notch, was routed with the router capped at eleven passes
and stands at 266 markers, against 12,654 in the previous pass. Its run
ends SIGNOFF OPEN: every miss is on the open list. The table below gives
each target against the latest measured figure.

![Routed top on its L outline](runs/img/pse_tile_route.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, placed at SS | 1.0 GHz, WNS no worse than -50 ps | engine +124 ps, table 0 ps, top +5.6 ps | runs pd-engine-density45, pd-table-groute, tile-place-10 |
| core clock, routed at SS | 1.0 GHz | engine -8.9 ps on one input (3 endpoints); table -110.4 ps on one input; top -44.8 ps (9 endpoints, no ECO); flat timing -111.1 ps | runs signoff-engine-5, signoff-table-3, signoff-tile-3, flat-final-3 |
| hold at SS and FF | met | engine +3.2 ps; table +7.5 ps; top -8.7 ps at FF (5 endpoints, no ECO) | same runs |
| ingress throughput | 256 Gb/s | 256 Gb/s, 64 cycles a 2,048-byte packet | testbench run workload |
| cells | about 118,000 | 117,809 synthesized (4 x 25,069 + 11,058 + 6,475) | synth rows (04df078) |
| OFFSETS | 12 to 20, 16 planned | 16 | runs/synthesis.rst |
| utilization per partition | 53% | engine 55.98% routed (open row), table 41.01% (planned 39.8%, open row) | check-targets-engine-2 on the final databases |
| plain channels | at most 12 um | 11.664 um side by side, 10.8 um stacked; widest free space 11.66 um | check-targets-tile-3 |
| SLVT share | at most 25% of cells | engine 5.58%, table 10.87%, top 8.58% routed | check-targets-engine-2, check-targets-tile-3 |
| hold buffers | under 10% of cell area | engine 9.14%, table 4.73%, top 9.94% routed; 8.71% over the whole tile | check-targets-engine-2, check-targets-tile-3 |
| SRAM clock lead at FF | at least 45 ps | engine 57 and 60 ps on the engine before its rebuild (not measured since); table -10.1 to 36.4 ps (open row) | pse_engine_route.rst, final-table |
| partition insertion delay | table matched to engine | engine 295.7 ps, table 379.7 ps at SS in the final views of the third pass (open; not measured on the rebuilt engine) | tile-cts-3 |
| H-tree tap arrivals | within 20 ps | 40.5 ps at SS, 45.6 ps at FF on the routed top, E2 latest (open) | check-targets-tile-3 on tile-route-9 |
| insertion delay, flop skew | 600 ps, 100 ps | latest flop 624.3 ps at SS, skew 164.9 ps at SS and 128.1 ps at FF (open) | flat-final-3 (runs/targets.rst) |
| scan chains | at most 400 flops, one clock | engine 10 x 354, table 8 x 314, top 7 x 370 + 1 x 90 | runs/scan.rst |
| global route overflow | none | engine 0, table 0, top 0 | route-table-2, tile-repair-8 |
| detailed route markers | none | engine 2 at an SRAM's pins (open), table 0, top 266 after eleven passes, on M6 and M7 at the south edges of E0 and E1 (open) | final-engine-2, eco-table-2, tile-route-9 |
| static IR drop | 0.5% in a partition, 2.0% at the top | engine passes; table 6.95% at an SRAM clock buffer; top 6.51% on the second route, and since then a figure of the route's shorts to VDD and VSS (open) | sign-off runs |
| line and branch coverage | 90% at every level | 100% and 100% at every level | coverage-freeze |
| sign-off | SIGNOFF PASS at every level | engine OPEN with 23 checks passing, table OPEN with 21, top OPEN | signoff-engine-5, signoff-table-3, signoff-tile-3 |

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
reasons in runs/rtl_freeze.rst. From here an RTL change needs a reason
from a report, a review finding or a failing test.

## What is open

Misses stand in `signoff/pending` with their figures. The main ones are:

- the top's detailed route, which leaves its last markers on M6 and M7
  where wires come down to E0's and E1's pins, and the top's ECO stage,
  whose reroute makes the layout worse (runs/pse_tile_route4.rst), and with
  them the top's setup, hold, slew, LVS shorts and IR drop;
- the clock: the table's tree is later than the engine's, the routed
  H-tree spreads its taps by 40 ps, the flop skew is 165 ps, and the
  collector's clock gates for E2 and E3 sit in the channel between the
  table and E0;
- the table's setup, slew, SRAM clock lead, IR drop at the channel tops and
  M4 spacing at the SRAM edges;
- the engine's slew, two router markers at an SRAM's pins, one input path
  and its utilization, now that it is finished from its routed database;
- the top's mutant score (25 of 30, against 26).

`runs/runs.csv` lists every run, and the records in `runs/` explain the
ones that decided something.

## Tools

The project needs `signoff` (the sign-off command installed on the
machine), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. No kit file is copied into the repository.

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
floorplan check. It takes hours. Its second run from a clean checkout
(runs/clean_build.rst) rebuilt the table byte for byte and the engine
through its finish, views and GDS, and built the top from synthesis through
its detailed route, which was stopped in its fiftieth pass between 219 and
592 markers. The top's sign-off layout comes from the same repaired
database routed again by the stage script with `TILE_DROUTE_END_ITER=10`
and finished by hand, without the ECO stage (runs/pse_tile_route4.rst).
The top's route stage now stops after twenty passes, and the top is
finished from its routed database: its ECO stage, run once on that layout,
restarted on DRT-1231 and ended at 3,703 markers with setup at -242.1 ps
(run tile-eco-1), so it stays a target of its own (`make eco-tile`). No
run of `make signoff` has yet gone through to the top's GDS.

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
