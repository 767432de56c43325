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
The engine ends SIGNOFF OPEN with 25 checks passing, after an ECO round on
its extracted parasitics, and the table ends SIGNOFF OPEN with 23. The top
was routed with the router stopped after four passes at 10,510 markers,
and its run ends SIGNOFF FAIL with 19 checks passing. Its misses now stand
on the open list. The table below gives each target against the latest
measured figure.

![Routed top on its L outline](runs/img/pse_tile_route.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, placed at SS | 1.0 GHz, WNS no worse than -50 ps | engine +124 ps, table 0 ps, top -12.1 ps on both final views | runs pd-engine-density45, pd-table-groute, tile-place-6 |
| core clock, routed at SS | 1.0 GHz | engine +2.2 ps; table -110.4 ps on one input; top -30.0 ps (8 endpoints), flat timing -524.5 ps | runs signoff-engine-3, signoff-table-1, signoff-tile-1 |
| hold at SS and FF | met | engine -2.6 ps at FF on one scan hop; table +7.5 ps; top -75.3 ps at FF (288 endpoints) | same runs |
| ingress throughput | 256 Gb/s | 256 Gb/s, 64 cycles a 2,048-byte packet | testbench run workload |
| cells | about 118,000 | 117,809 synthesized (4 x 25,069 + 11,058 + 6,475) | synth rows (04df078) |
| OFFSETS | 12 to 20, 16 planned | 16 | runs/synthesis.rst |
| utilization per partition | 53% | engine 56.06% routed (open row), table 41.01% (planned 39.8%, open row) | check-targets on the final databases (runs/targets.rst) |
| plain channels | at most 12 um | 11.664 um side by side, 10.8 um stacked | pse_tile_route2.rst |
| SLVT share | at most 25% of cells | engine 5.70%, table 10.87% routed | check-targets on the final databases |
| hold buffers | under 10% of cell area | engine 9.23%, table 4.73% routed; top 11.1% at global route (open) | check-targets, tile-repair-2 |
| SRAM clock lead at FF | at least 45 ps | engine 57 and 60 ps; table -10.1 to 36.4 ps (open row) | pse_engine_route.rst, final-table |
| partition insertion delay | table matched to engine | engine 295.7 ps, table 379.7 ps at SS in their final views (open) | tile-cts-3 |
| H-tree tap arrivals | within 20 ps | 188.4 ps at SS, 150.2 ps at FF on the routed top (open) | check-targets-tile on tile-route-3 |
| insertion delay, flop skew | 600 ps, 100 ps | latest flop 656.9 ps at SS, skew 204.6 ps at SS and 176.0 ps at FF (open) | flat timing (runs/targets.rst) |
| scan chains | at most 400 flops, one clock | engine 10 x 354, table 8 x 314, top 7 x 370 + 1 x 90 | runs/scan.rst |
| global route overflow | none | engine 0, table 0, top 0 | route-table-2, tile-groute-2 |
| detailed route markers | none | engine 0 after the ECO, table 0, top 10,510 after four passes (open) | eco-engine-1, eco-table-2, tile-route-3 |
| static IR drop | 0.5% in a partition, 2.0% at the top | engine passes; table 6.95% at an SRAM clock buffer; top 6.51% (open) | sign-off runs |
| line and branch coverage | 90% at every level | 100% and 100% at every level | coverage-freeze |
| sign-off | SIGNOFF PASS at every level | engine OPEN, table SIGNOFF OPEN with 23 checks passing, top FAIL with 19 checks passing | runs/signoff.csv |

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

- the top's detailed route, which does not converge in the station
  channels, and with it the top's timing, slew and IR drop;
- the top was routed on the engine's views of 09:29 and the table's
  placement views, and its build on both final views stopped in global
  route;
- the table's setup, slew, SRAM clock lead, IR drop at the channel tops and
  M4 spacing at the SRAM edges;
- the engine's slew after its ECO round, one hold hop and its utilization;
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
simulation through every chain (`make scan-all`), the target checks that the
command does not measure (`make check-targets-engine` and the same for
`table` and `tile`), flat timing across the hierarchy (`make flat-timing`)
and the floorplan check. It takes hours and has not been run end to end.
Every stage was run by its own make target, and the top's last route was
taken through finish and GDS by hand in a folder of its own.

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
