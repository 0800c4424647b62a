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

Release 1.0 is commit bcc963d. Every figure below comes from one
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit
with an empty build folder (make_signoff_7), in which both levels passed
sign-off under the release bars and every own check passed. The rows in
`runs/signoff.csv` that it was held to were written by make_signoff_6 on
the same layouts, and every figure equals that run's. Limits are the
specification's.

| Target | Limit | Tile | Cluster top |
| --- | --- | --- | --- |
| Sign-off (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 30 checks |
| Setup slack at SS, func | >= 0 | +17.5 ps | +36.8 ps |
| Hold slack at SS and FF | >= 0 | +14.9 / +7.9 ps | +28.4 / +8.7 ps |
| Flat timing across the hierarchy, func and shift | >= 0 | | setup +22.2 ps at SS, hold +23.7 ps at SS and +8.0 ps at FF, no net passed by |
| Static IR drop, 1.25x power virus, per rail from the bump, both levels added | < 3% (0.5% tile, 1.9% top at 1.0x) | 0.141% VDD, 0.134% VSS at 1.0x | top 0.69% VDD, 0.87% VSS at 1.0x with the tiles' power; both levels at 1.25x: **1.04% VDD, 1.26% VSS** |
| Power at the power virus, TT | | 21.02 mW | 188.12 mW with the eight tiles |
| Tile utilization at RTL freeze | 52% | 52.7% placed at freeze (tile_place_11); 53.3% placed now | |
| Die area | tile 7,430 um2, cluster 79,136 um2 | 7,430 um2 (105.84 x 70.2 um) | 79,135 um2 (452.304 x 174.96 um) |
| Channels between tiles | <= 10 um | | 8.208 um |
| SLVT share of cells | <= 35% | 8.7% placed, 7.4% final | 3.7% of the top's cells placed, 10.9% final (hold buffers included) |
| Dependent accumulates per lane per cycle | 1 | 1.0 (tile bench, workload) | 1.0 (cluster bench, workload) |
| Lane results per cycle | 1 per lane | 1.0 | 8.0 |
| Multiply-add latency, port to port | tile <= 6, cluster <= 9 | 6 | 9 |
| Cells | planned 26,000 tile, 14,000 top | 24,345 synthesized, 28,697 final | 8,117 synthesized, 18,163 final with 2,289 hold buffers |

## Hot spots

The power-virus hot spots of both levels were named and cleared
(ir_hotspots_2): straps over the tile's trees, its clock buffers there
padded and its cells spread; M7 straps at the tiles' pitch over the spine,
the spine's logic spread, and the bump columns centred on the cluster.
The layouts of that work lost some timing on port paths, whose window
between the port budgets the hold repair had split badly. The flow now
balances setup and hold on those paths after the routed repair
(timing_balance_1). Against make_signoff_2, the last layouts before the
hot spots were cleared:

| Figure | make_signoff_2 (before) | make_signoff_7 (release 1.0) |
| --- | --- | --- |
| Sign-off, tile / top | SIGNOFF PASS / PASS | SIGNOFF PASS / PASS |
| Tile peak drop at 1.0x, VDD / VSS (median) | 0.263% / 0.258% (0.051% / 0.052%) | 0.141% / 0.134% (0.022% / 0.023%) |
| Top peak drop at 1.0x, VDD / VSS (median) | 0.903% / 0.969% (0.548% / 0.549%) | 0.694% / 0.874% (0.426% / 0.486%) |
| IR sum at 1.25x, VDD / VSS | 1.46% / 1.53% | 1.04% / 1.26% |
| Tile setup at SS; hold at SS / FF | 14.2; 10.0 / 7.2 ps | 17.5; 14.9 / 7.9 ps |
| Top setup at SS; hold at SS / FF | 26.6; 18.6 / 5.8 ps | 36.8; 28.4 / 8.7 ps |
| Flat timing: setup at SS; hold at SS / FF | 2.1; 21.1 / 7.3 ps | 22.2; 23.7 / 8.0 ps |
| TNS, both levels | 0 | 0 |
| Global routing overflow, tile / top (tracks) | 2 / 190 | 1 / 77 |
| Router violations and DRC deck markers, both levels | 0 | 0 |
| Top power at the power virus; hold buffers | 188.64 mW; 3,552 | 188.12 mW; 2,289 |

Every timing figure is at or above make_signoff_2's. The medians and the
maps come from make_signoff_6's runs, whose figures make_signoff_7
repeated on the same layouts. The maps are
`doc/ir_hotspots_tile.png` and `doc/ir_hotspots_top.png` (1.0 times power,
hot spots named), and `doc/ir_tile.png` and `doc/ir_top.png` (1.25 times
power); `runs/` keeps the maps from before.

## Release 1.0

Version 1.0 is commit bcc963d, signed off at both levels by make_signoff_7
(`make signoff SIGNOFF_ARGS=--release` from a clean checkout), after
make_signoff_6 (`--record`, from a clean checkout of e1504ef, which differs
from it only in documents and run records) had written its rows. Later
commits change only the documents and the run records. An earlier release
1.0 at bd8a90d (make_signoff_4) was withdrawn, because its layouts had
lost timing against make_signoff_2. `make` writes the hand-off views
of both levels into `build/handoff/`, a folder for each level with a
`SHA256SUMS` file:

| File | Contents |
| --- | --- |
| `LEVEL.gds` | layout, the cluster's with the tiles merged |
| `LEVEL.lef` | abstract, with the M6 reservation of the tiles as obstructions |
| `LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | timing views, each written in a session of its own corner, without input drivers |
| `LEVEL.v` | routed netlist |
| `LEVEL.spef` | parasitics (the kit's extraction rules hold one corner) |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode, written out as plain commands |

`doc/integration.rst` tells you how to place the cluster: the bump grid's
offset, pins, M6 reservation, power, clocks, port budgets, scan and reset.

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
and hand-off views, the sign-off of both levels under the release bars in
one `make signoff` from a clean checkout (make_signoff_7), and the
project's own checks on the
final layouts: scan shift through all 4 tile and 37 cluster chains, the
four-state reset check of both levels, flat timing across the hierarchy,
the IR sum of both levels, the floorplan and scan check, and the threshold
mix. The power-virus hot spots are named and cleared on both levels, with
timing at or above its level before (ir_hotspots_2, make_signoff_7).

Open (`signoff/pending` is empty):

- The top's worst drop lies on VSS at the supply pins of the tiles in the
  outer columns (0.87% at 1.0 times power, 1.8 times the top's median),
  fed through the top's M7 straps over the tiles; it was lowered by the
  centred bumps but not taken further (ir_hotspots_2).
- Mutant survivors: the tile's five clock-gate enable mutants, which change
  no output and which sign-off's own benches cannot see (the clock-gate
  check runs in `make bench-gates`), and at the top `err_count[22]`, which
  needs 2^22 errors after a reset, and line 130 of the APB registers, which
  only a protocol violation reaches (top_bench_2). The bars are met at both
  levels.
- The operand ports' least input delay of 0 ps costs most of the top's
  hold buffers, at the staging registers (1,949 of 2,289).
- No workload traced from a real program has been run. The power at a
  typical workload stands on the benches' random runs (power_typical_1):
  8.90 mW a tile and an estimated 77.0 mW for the cluster.

## Build and test

You need the tools of the `chip` machine on the path: the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts at `$FLOW_HOME`
with its ASAP7 platform, Verilator, KLayout, Python 3.11, and the `signoff`
command, which is the project's sign-off. Make `build/` a link to a folder
outside the checkout if you want results kept between checkouts.

The Python packages that the scripts and tests import (matplotlib for the
IR and hot-spot maps, pytest for the model tests) are pinned in
`requirements.txt`. Install them for the `python3` on your path with

    make setup

`make ci` and `make signoff` run it first. The layout pictures use KLayout's
own Python, which needs nothing from PyPI.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, both testbenches with their coverage and mutants under `signoff`, the tile placed with its stage checks, equivalence proof and early sign-off, then routed for its views, the top placed over it under the early sign-off, and the floorplan and scan check of both levels (about 25 minutes) |
| `make` | every level to GDS, with the hand-off views of both levels in `build/handoff/` |
| `make signoff` | rebuilds every level, runs `signoff run` on the tile and then on the top (`SIGNOFF_ARGS=--record` or `--release`), then the project's own checks: scan shift, four-state reset, flat timing, IR sum, floorplan and threshold mix (about 90 minutes on 15 cores, make_signoff_6) |
| `make bench-gates` | both testbenches with every clock gate judged at every edge, and `make bench-gates-fault` with a fault planted in a copy of the RTL (about 15 minutes, not in CI) |
| `make pictures` | the layout pictures in `doc/` from the built GDS |
| `make hot-spots` | names the hot spots of both levels' power-virus maps from their sign-off runs, and draws them into `doc/` with `HOT_SPOTS_RUN` set to the run's name |
| `make vmul_tile-place`, `vmul_tile-route`, `vmul_top-finish` ... | one stage of one level; each stage saves its database and is redone only when the content of its inputs changes |

`.ci/run` calls `make ci`.
