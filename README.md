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

The design is **not signed off**. The RTL is frozen ("RTL freeze"). Each
level has a whole sign-off run on record, and each ended SIGNOFF OPEN: the
engine, rebuilt from a clean build folder with the committed flow, with 27
checks passing and only slew open (run signoff-engine-s16-2); the table,
rebuilt by bit slice, with 27 checks passing and only slew open (run
signoff-table-s18-2); and the top of record with 23, passing its routing,
LVS and timing checks (run signoff-tile-22). The top of record was built
on the earlier engine and table (runs signoff-engine-12 and
signoff-table-18).

The flow gives the tile its required outline, with the notch a quarter of
the box (25.01%), and times the crossing between `clk` and `s_axil_aclk`
with up to 50 ps of skew between the two pins in either direction ("Notch
share and clock pin skew"). The top of record predates both: its notch is
21.3% of its box, and it was signed off with no skew between the pins. A
top on the new outline, with the rebuilt partitions' final views, has been
built through its repair at global route (runs tile-s17-1 and
tile-s17-2), and its detailed route did not converge: 6,964 markers after
six passes, most of them in the channels beside E3's stations (runs
tile-s18-route-1 and tile-s18-route-2). The next build, with the
collector's far slots gathered and the top's registers aimed 40 ps
earlier, stopped in its repair on a global-route error (run tile-s19-1).
So both items stay open.

The table was rebuilt by bit slice from a clean build folder beside the
engine (runs table-s16-1 and table-s16-2): 208.224 x 138.24 um, 47.99%
utilization and no global-route overflow. Its markers stage gives the
nets of the ECO round's 6 M4 shorts new global routes clear of M5 beside
the SRAM pin edges, and leaves no marker (run table-markers-5). Finished
from there (run table-s18-1), it meets setup at +2.9 ps at SS and hold at
+10.0 ps at FF, with 784 hold cells (3.72% of its cell area).

The top of record was built with the flow of 06a15f0 on partitions of the
flow of 025c987 and ce711a2, and the figures below name the run that made
each. The table below gives each target against the latest measured
figure.

![H-tree and stations on the routed top, run tile-keepout-2](runs/img/pse_tile_clock.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, placed at SS | 1.0 GHz, WNS no worse than -50 ps | engine +124 ps, table 0 ps, top +5.6 ps | runs pd-engine-density45, pd-table-groute, tile-place-10 |
| core clock, routed at SS | 1.0 GHz | engine +9.6 ps (rebuilt; +10.3 ps in the engine that the top of record uses); table +2.9 ps, rebuilt (-170.9 ps on req_valid[3] and -176.7 ps on 55 of its E2 and E3 returns in the table that the top of record uses); top +6.3 ps; flat timing -21.0 ps from E0's cfg_wdata_q[28] to scan_out[16], while the table's ports that miss their budgets meet flat by +117.7 ps and more | runs signoff-engine-12, signoff-table-18, signoff-tile-22, flat-final-10, engine-s16-1, signoff-engine-s16-2, table-s18-1, signoff-table-s18-2 |
| hold at SS and FF | met | engine +10.0 ps at FF (rebuilt); table +10.0 ps, rebuilt (+9.2 ps before); top +9.9 ps; flat timing +9.2 ps at FF | same runs |
| ingress throughput | 256 Gb/s | 256 Gb/s, 64 cycles a 2,048-byte packet | testbench run workload |
| cells | about 118,000 | 117,809 synthesized (4 x 25,069 + 11,058 + 6,475) | synth rows (04df078) |
| OFFSETS | 12 to 20, 16 planned | 16 | "Trial synthesis" |
| utilization per partition | 53%, counted as met from 50% | engine 55.60% routed, rebuilt (open row; 56.54% before), table 47.99%, rebuilt by bit slice (open row; 41.06% in the table that the top of record uses, planned 39.8%) | check-targets-engine-5, check-targets-table-5 on the final databases, engine-s16-1, signoff-engine-s16-2, table-s16-1 |
| plain channels | at most 12 um | 11.664 um side by side (11.64 um between the table and E0, moved onto the tracks), 10.8 um stacked; widest free space 11.66 um | check-targets-tile-9 |
| SLVT share | at most 25% of cells | engine 5.72% rebuilt (5.50% before), table 9.97%, rebuilt (9.48% before), top 7.95% routed | check-targets-engine-5, check-targets-table-5, check-targets-tile-9, engine-s16-1, signoff-engine-s16-2, table-s16-2 |
| hold buffers | under 10% of cell area | engine 6.93% rebuilt (9.79% before), table 3.72%, rebuilt (5.25% before), top 9.93% routed; 9.28% over the whole tile; an engine trial with its chains stitched gate by gate 6.34% at global route | check-targets-engine-5, check-targets-table-5, check-targets-tile-9, enghold-route-1, engine-s16-1, signoff-engine-s16-2, table-s16-2 |
| SRAM clock lead at FF | at least 45 ps | engine 49.2 and 53.7 ps, rebuilt; table 59.7 to 85.2 ps, rebuilt (65.1 to 86.7 ps before) | engine-sizing-2, table-hold-loads-1, engine-s16-1, signoff-engine-s16-2, table-s16-2 |
| partition insertion delay | table matched to engine | flops 355.4 ps in the engine and 351.6 ps in the table at SS, 184.8 and 192.5 ps at FF, mean on their extracted routes: 3.8 and 7.7 ps apart, inside the taps' 20 ps | engine-sizing-2, table-hold-loads-1 |
| H-tree tap arrivals | within 20 ps | 11.8 ps at SS and 26.3 ps at FF on the routed top (open): E0 earliest at FF (121.4 ps against E2's 147.7 ps); 14.7 and 27.9 ps in flat timing with the partitions' own parasitics | check-targets-tile-9, htree-report-2, flat-probe-3 |
| insertion delay, flop skew | 600 ps, 100 ps | latest flop 635.8 ps at SS, skew 140.8 ps at SS and 125.9 ps at FF (open), of which 70.8 ps at SS comes from the partitions' own trees; with matched branches 555.2 ps and 94.1 and 66.7 ps on a trial's global route (estimate) | check-targets-tile-9, flat-final-10, clock-budget-1, topclk-7 |
| scan chains | at most 400 flops, one clock | engine 10 x 354, table 8 x 314, top 7 x 370 + 1 x 90 | "Scan chain stitching" |
| global route overflow | none | engine 0, table 0, top 0 | engine-sizing-1, table-sizing-1, tile-keepout-2 |
| detailed route markers | none | engine 0, rebuilt (2 at one SRAM pin before), table 0 after its markers stage, rebuilt (6 M4 shorts at SRAM pin edges after its ECO round); top of record 0 after its markers stage; the top on the new outline 6,964 after six passes, not converging (open) | engine-sizing-2, tile-keepout-2, engine-s16-1, signoff-engine-s16-2, table-s16-2, table-markers-5, signoff-table-s18-2, tile-s18-route-1 |
| static IR drop | 0.5% in a partition, 2.0% at the top, 2.5% in all | engine 0.27% on VDD and 0.31% on VSS, rebuilt; table 0.45% on VDD and 0.28% on VSS, rebuilt (0.58% on VSS before); top by `make check-ir-tile` on the routed top with its own cells: VDD 1.81% at E1, 2.07% with E1's own drop, VSS 2.94% at the top's cells in the stacked channel, where the grid stage removed 13 ground vias (open; 1.81% in a probe with the M6 straps 1.08 um higher, which the flow now sets), 1.86% in all through the table; sign-off's own figure 4.62% and 5.27% (`tool:`) (estimate) | engine-ir-1, signoff-table-s18-1, ir-tile-12, ir-grid-m6up, retry-1, engine-s16-1, signoff-engine-s16-2 |
| line and branch coverage | 90% at every level | 100% and 100% at every level | coverage-freeze |
| notch | a quarter of the box, within half a point | 21.3% on the routed top (212.54 x 146.88 um, open); 25.01% from the flow (212.54 x 170.64 um of 435.89 x 332.64 um), which the floorplan check reads on a top repaired at global route, not routed | tile-keepout-2, tile-fp-notch-1, floorplan-tile-s17-2 |
| skew between the clock pins | `clk` to `s_axil_aclk` within 50 ps either way, hold met | the routed top was signed off at 0 ps (open); the flow's constraints carry 50 ps each way, and the synthesized top's 126 crossing endpoints keep over 600 ps of setup with it (estimate); a top repaired at global route with them, not routed | signoff-tile-22, cross-skew-1, tile-s17-2 |
| die area | box at most 128,000 um2 | 146,877 um2 (435.89 x 336.96 um, open); 144,994 um2 with the notch a quarter of the box, on a top repaired at global route, not routed | tile-keepout-2, tile-fp-notch-1, tile-s17-2 |
| sign-off | SIGNOFF PASS at every level | engine OPEN with 27 checks passing, rebuilt (slew open), table OPEN with 27, rebuilt (slew open), top of record OPEN with 23 | signoff-tile-22, signoff-engine-s16-2, signoff-table-s18-2 |

Figures that rest on placement parasitics or on the SRAMs' typical-only
timing views are estimates, and so is every timing figure here, since both
SRAM models have a typical view only. The CI checks (lock, design, bench,
coverage, mutants and early constraints at every level) pass.

## RTL freeze

The RTL is frozen at commit 8169fc3. Coverage is 100% of lines and
branches at every level. The engine's outline is 94.608 x 136.08 um and
the table's 208.224 x 164.16 um. At 53% in every region the tile would
need a box of about 344 x 296 um with a notch of a quarter of it. The top
of record is built as 435.89 x 336.96 um with a notch of 212.54 x 146.88
um, for the reasons in "RTL freeze". The flow now gives the table 208.224 x
138.24 um, and the top's floorplan stage on it a box of 435.89 x 332.64 um
with a notch of 212.54 x 170.64 um, a quarter of the box (run
tile-fp-notch-1). From here an RTL change needs a reason from a report, a
review finding or a failing test.

## What is open

Misses stand in `signoff/pending` with their figures. The main ones are:

- the notch and the skew between the clock pins: the top of record has a
  notch of 21.3% of its box and was signed off with no skew between `clk`
  and `s_axil_aclk`; the flow gives a notch of 25.01% and times the
  crossing with 50 ps each way, and a top built on it with the partitions'
  final views was repaired at global route (runs tile-s17-1 and
  tile-s17-2), but its detailed route did not converge (6,964 markers
  after six passes, run tile-s18-route-1). Its markers crowd the stacked
  channel under E3's west end and the channel between the table and E0
  (run tile-s18-route-2), where the repair put 638 hold cells among E3's
  654 station flops, on the paths from the table's and E3's outputs into
  those stations (runs channels-s18-1 and hold-src-s18-1);
- the top built again on the table's views of run table-s18-1 reaches
  the same state at its repair (run tile-s18-1); a probe on its global
  route finds E3's stations clocked late at FF behind the north leaf's
  pads, which the tree stage aims 29.8 ps after the other leaves (run
  station-hold-s18-1), so the repair's hold cells crowd that channel;
- the flow now gathers the collector's slots of E2 and E3, whose registers
  the placer strung over up to 213 x 193 um with their clock 938.5 ps
  after the edge at FF (run slot-clock-s19-1), beside the collector, and
  aims the top's registers 40 ps before the partitions' flop mean; built
  so, the top's repair needed 1,243 hold buffers instead of 1,998 in its
  first round (setup -163.8 ps, hold -1.0 ps), but its global route took 2
  h 18 min and the second round stopped on GRT-0228 (run tile-s19-1); 636
  long-wire repeaters are now the largest share of the stacked channel's
  cells (run channels-s19-1);
- static IR drop at the top: `make check-ir-tile` passes VDD at 2.07% in
  all and fails VSS at 2.94% in the stacked channel between the table and
  E3, where the grid stage removed 13 M5 to M6 ground vias beside the
  table's north pins (run ir-tile-12); sign-off ties each partition's power
  to points along its middle line and reads 4.62% and 5.27% (`tool:`, run
  retry-1);
- the table that the top of record uses: its returns to E2 and E3 (-176.7
  ps on 55 ports), its input req_valid[3] (-170.9 ps), its M4.S.2 markers
  at the SRAM pins and 0.58% of VSS drop (run signoff-table-18); the
  rebuilt table meets all four (run signoff-table-s18-2);
- the clock at the top: the latest flop, the flop skew across the tile,
  the taps at FF, the clock-pin slew at TT and the port skew;
- slew: 60 pins of the rebuilt engine at SS (90 in the engine of record),
  28 of the rebuilt table's, 22 of them on one BUFx16f placement buffer's
  65 loads, and 2 of the top's; five of the engine's clock pins on one
  long leaf net at TT;
- the engine's utilization, 55.60% in the rebuilt engine, which needs
  142.56 um of height for 53% ("Engine hold cells and the chain order");
- flat timing (-21.0 ps from E0 to scan_out[16]), the four collector clock
  gates that the top's tree stage takes into the channel between the table
  and E0, and the hand-off models' scan ports through the partitions (run
  check-3).

`runs/runs.csv` lists every run, and the records in `runs/` explain the
ones that decided something.

The new outline retires no ECO or metal-change script: every ECO that a
level needs is a stage of the flow (the partitions' ECO rounds and the
table's markers stage, the top's ECO round and its markers stage).

## Pictures

`make pictures-engine pictures-table pictures-tile` draws these from the
build folder, and the back-end targets remake them. Each level's run name
is given as `PICTURE_RUN_pse_engine`, `PICTURE_RUN_pse_table` and
`PICTURE_RUN_pse_tile`.

| picture | run |
|---|---|
| [engine placement by unit](runs/img/pse_engine_units.png) | engine-s16-1 |
| [table placement by unit](runs/img/pse_table_units.png) | table-s18-1 |
| [table return nets by engine](runs/img/pse_table_returns.png) | table-s18-1 |
| [table congestion](runs/img/pse_table_congestion.png) | table-s16-1 (global route of its route stage) |
| [top H-tree and stations](runs/img/pse_tile_clock.png) | tile-keepout-2 |
| [top placement on the new outline](runs/img/pse_tile_place.png) | tile-s17-1 |
| [top congestion on the new outline](runs/img/pse_tile_congestion.png) | tile-s17-1 |

## Hand-off

`make -j4 handoff` writes the tile's hand-off views into `build/handoff`
(`HANDOFF_DIR` moves it): the GDS that sign-off judged, an abstract with
the L outline, the pins on their edges and layers and the supply squares at
the feed points, timing models at SS, TT and FF with an early view for
hold, the netlists, SPEF and SDC of every level, the budget note and a
manifest with the size, checksum, run and commit of every file. It took
about 13 minutes (run handoff-5). `make check-handoff` holds the abstract to
the routed top, the models to flat timing and the manifest to the files,
and `make check-handoff-bad` shows each check failing on a broken copy. The
models miss on the scan ports through the partitions (open list, run
check-3). `doc/integration.rst` is the chip team's note, `doc/budgets.rst`
gives the partition budgets with the routed hop delays (`make hop-table`),
and `doc/htree.rst` describes the H-tree script and its tap-arrival report
(`make htree-report`, run htree-report-2).

## Tools

The project needs `signoff` (the sign-off command installed on the
machine), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. No kit file is copied into the repository. Where the command
cannot serve the design, its row on the open list starts with `tool:` and
a check of ours stands in: the top's static drop, where the command ties
each partition's power to points along its middle line, is read by `make
check-ir-tile`.

## Building and testing

The test command is

    make ci

which runs the model's unit tests, the four-state simulation, the same
simulation on a copy of `rtl/` with a wrong ID value in the package, which
must fail on the ID read (`scripts/xcheck_mutant.sh`), `signoff run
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
- `doc/htree.rst`: the top's H-tree, its settings and its tap-arrival report.
- `doc/design_review.rst`: the review table.
