# Rockjumper-VMUL

Rockjumper-VMUL is the integer multiply-accumulate cluster of a server core's
vector execution partition, in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C). Eight identical 64-bit lane tiles (`vmul_tile`), hardened once and
placed eight times, compute Booth radix-4 multiply-adds of one 64x64 product,
packed 32-, 16- and 8-bit lanes or four-way dot products, and keep carried
accumulators in carry-save form. A shared top (`vmul_top`) stages the three
512-bit operand buses, keeps the scoreboard of dependent accumulates and the
operand bypass, adds results across lanes and holds the APB registers. One
operation issues every cycle and is written back nine cycles later, with no
stall and no backpressure.

![Routed cluster, 452 x 175 um: four tiles at R0 above the spine, four at MX below](doc/vmul_top_layout.png)

The specification is in `doc/`: `plan.rst` (the design, its floorplan,
clocking and power grid, and the derivation of sizes and margins),
`interface.rst` (ports, registers, operations and every rule that a
testbench checks), `integration.rst` (bump grid, pin plan, M6 reservation,
hand-off views) and `design_review.rst` (review findings and the tests that
cover them). Runs that decided something are recorded in `runs/`, with one
table in `runs/README.rst`.

## Targets and results

Every figure below comes from one `make signoff` from a clean checkout of
commit 0aa0b17 with an empty build folder (make_signoff_2), in which both
levels signed off and every own check passed; the rows in
`runs/signoff.csv` are that run's. Limits are the specification's. The
power-virus hot spots named in that run are being cleared on the current
commit, whose layout has not yet had a whole sign-off (see Open).

| Target | Limit | Tile | Cluster top |
| --- | --- | --- | --- |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 29 checks |
| Setup slack at SS, func | >= 0 | +14.2 ps | +26.6 ps |
| Hold slack at SS and FF | >= 0 | +10.0 / +7.2 ps | +18.6 / +5.8 ps |
| Flat timing across the hierarchy, func and shift | >= 0 | | setup +2.1 ps at SS, hold +21.1 ps at SS and +7.3 ps at FF, no net passed by |
| Static IR drop, 1.25x power virus, per rail from the bump, both levels added | < 3% (0.5% tile, 1.9% top at 1.0x) | 0.263% at 1.0x | top 0.97% at 1.0x with the tiles' power; both levels at 1.25x: **1.46% VDD, 1.53% VSS** |
| Power at the power virus, TT | | 20.99 mW | 188.64 mW with the eight tiles |
| Tile utilization at RTL freeze | 52% | 52.7% placed, 55.5% final (tile_place_11) | |
| Die area | tile 7,430 um2, cluster 79,136 um2 | 7,430 um2 (105.84 x 70.2 um) | 79,135 um2 (452.304 x 174.96 um) |
| Channels between tiles | <= 10 um | | 8.208 um |
| SLVT share of cells | <= 35% | 4.1% placed | 2.1% of the top's cells placed |
| Dependent accumulates per lane per cycle | 1 | 1.0 (tile bench, workload) | 1.0 (cluster bench, workload) |
| Lane results per cycle | 1 per lane | 1.0 | 8.0 |
| Multiply-add latency, port to port | tile <= 6, cluster <= 9 | 6 | 9 |
| Cells | planned 26,000 tile, 14,000 top | 24,345 synthesized, 28,302 final | 8,102 synthesized, 19,289 placed with 3,552 hold buffers (top_route_5) |

## Hand-off views

Release 1.0 is not cut yet: the hot spots of the power-virus drop are being
cleared on the current commit, which needs its own whole run (see Open).

`make` writes the hand-off views of both levels into `build/handoff/`, a
folder for each level with a `SHA256SUMS` file:

| File | Contents |
| --- | --- |
| `LEVEL.gds` | layout, the cluster's with the tiles merged |
| `LEVEL.lef` | abstract, with the M6 reservation of the tiles as obstructions |
| `LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | timing views, each written in a session of its own corner |
| `LEVEL.v` | routed netlist |
| `LEVEL.spef` | parasitics (the kit's extraction rules hold one corner) |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode, written out as plain commands |

## RTL freeze

The RTL is frozen at commit 7bc95d4: the runs since then call for no RTL
change, and a later change needs a reason from a report, a review or a
failing test. The tile's outline was fixed from that netlist for 52%
utilization at 105.84 x 70.2 um (260 rows), a die area of 7,430 um2 per
tile (tile_place_11). The cluster's die is 452.304 x 174.96 um.

## Closed and open

Closed: the specification and its reference model (`model/`), the full RTL
(`rtl/`, one module per file), a self-checking testbench per level with the
power-virus workload and a check of every clock gate (`tb/`), constraints by
mode (`constraints/`), the flow of both levels to GDS with scan, clock trees
and hand-off views, the sign-off of both levels (SIGNOFF PASS in one
`make signoff` from a clean checkout, make_signoff_2; the tile also under
the release bars in make_signoff_1), and the project's own checks on the
final layouts: scan
shift through all 4 tile and 37 cluster chains, the four-state reset check
of both levels, flat timing across the hierarchy, the IR sum of both
levels, the floorplan and scan check, and the threshold mix. Since the
earlier whole runs of the top, its routing markers at the tiles' pins and
its unconstrained scan outputs are gone (tile_pins_1, top_route_4), and
its hold buffers fell from 7,407 to 3,552 (top_route_5).

Open (`signoff/pending` lists each miss of sign-off with its figure, and
is empty):

- The power-virus hot spots named in make_signoff_2 are being cleared on
  the current commit: straps over the tile's trees, spread clock buffers
  and a lower placement density in the tile; M7 straps at the tiles' pitch
  and a lower placement density in the spine; and bump columns centred on
  the cluster's width. That layout has not yet had a whole sign-off.
- Release 1.0 is not cut.
- Mutant survivors: the tile's five clock-gate enable mutants, which change
  no output and which sign-off's own benches cannot see (the clock-gate
  check runs in `make bench-gates`), and at the top `err_count[22]`, which
  needs 2^22 errors after a reset, and line 130 of the APB registers, which
  only a protocol violation reaches (top_bench_2). The bars are met at both
  levels.
- The operand ports' least input delay of 0 ps costs 3,299 hold buffers at
  the staging registers (top_route_5), and decides the top's worst setup
  paths.

## Build and test

You need the tools of the `chip` machine on the path: the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts at `$FLOW_HOME`
with its ASAP7 platform, Verilator, KLayout, Python 3.11, and the `signoff`
command, which is the project's sign-off. Make `build/` a link to a folder
outside the checkout if you want results kept between checkouts.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, both testbenches with their coverage and mutants under `signoff`, the tile placed with its stage checks, equivalence proof and early sign-off, then routed for its views, the top placed over it under the early sign-off, and the floorplan and scan check of both levels (about 25 minutes) |
| `make` | every level to GDS, with the hand-off views of both levels in `build/handoff/` |
| `make signoff` | rebuilds every level, runs `signoff run` on the tile and then on the top (`SIGNOFF_ARGS=--record` or `--release`), then the project's own checks: scan shift, four-state reset, flat timing, IR sum, floorplan and threshold mix (79 minutes on 15 cores in make_signoff_2) |
| `make bench-gates` | both testbenches with every clock gate judged at every edge, and `make bench-gates-fault` with a fault planted in a copy of the RTL (about 15 minutes, not in CI) |
| `make pictures` | the layout pictures in `doc/` from the built GDS |
| `make vmul_tile-place`, `vmul_tile-route`, `vmul_top-finish` ... | one stage of one level; each stage saves its database and is redone only when the content of its inputs changes |

`.ci/run` installs the Python test runner and calls `make ci`.
