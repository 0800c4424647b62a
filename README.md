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

Release 1.1 is commit 18c6358. Every figure below comes from one
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit
with an empty build folder and an empty HOME (make_signoff_11), in which both
levels passed sign-off under the release bars and every own check passed.
The rows in `runs/signoff.csv` that it was held to were written by
make_signoff_10 (`--record`, from a clean checkout of 6ffaab3) on the same
layouts, and every figure equals that run's. Limits are the
specification's.

| Target | Limit | Tile | Cluster top |
| --- | --- | --- | --- |
| Sign-off (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 30 checks |
| Setup slack at SS, func | >= 0 | +21.4 ps | +39.0 ps |
| Hold slack at SS and FF | >= 0 | +18.3 / +8.4 ps | +29.1 / +10.9 ps |
| Flat timing across the hierarchy, func and shift | >= 0 | | setup +30.1 ps at SS, hold +26.1 ps at SS and +8.8 ps at FF, no net passed by |
| Static IR drop, 1.25x power virus, per rail from the bump, both levels added | < 3% (0.5% tile, 1.9% top at 1.0x) | 0.163% VDD, 0.174% VSS at 1.0x | top 0.69% VDD, 0.88% VSS at 1.0x with the tiles' power; both levels at 1.25x: **1.07% VDD, 1.31% VSS** |
| Power at the power virus, TT | | 21.01 mW | 188.30 mW with the eight tiles |
| Tile utilization at RTL freeze | 52% | 52.7% placed at freeze (tile_place_11); now 52.7% functional, 53.2% with the spare cells | |
| Die area | tile 7,430 um2, cluster 79,136 um2 | 7,430 um2 (105.84 x 70.2 um) | 79,135 um2 (452.304 x 174.96 um) |
| Channels between tiles | <= 10 um | | 8.208 um |
| SLVT share of cells | <= 35% | 7.4% placed, 6.2% final | 3.7% of the top's cells placed, 9.9% final (hold buffers included) |
| Dependent accumulates per lane per cycle | 1 | 1.0 (tile bench, workload) | 1.0 (cluster bench, workload) |
| Lane results per cycle | 1 per lane | 1.0 | 8.0 |
| Multiply-add latency, port to port | tile <= 6, cluster <= 9 | 6 | 9 |
| Cells | planned 26,000 tile, 14,000 top | 24,345 synthesized, 28,577 final | 8,125 synthesized, 18,712 final with 2,446 hold buffers |
| Spare cells for metal-only changes | | 240 in 15 clusters of 16; farthest register 34.2 um from a cluster | 192 in 12 clusters of 16; farthest register 42.1 um |

## Spare cells

Both levels carry clusters of spare cells, so that a logic fix found after
the base layers are fixed can be made in metal and vias alone: a scan flop,
a clock gate, NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2, inverters and two
buffers in each cluster, enough for one added register bit with its
next-state logic and one changed compare, with the cluster's own tie cells.
They are placed fixed after the scan stitch, on a lattice whose pitch
follows from the setup margin (27 um in the tile, 48 um at the top), denser
over the control logic and kept off the multiplier trees' hot spots. Their
clock pins are sinks of `clk`, every input is on a tie and every output is
open. They take 0.91% of the tile's placed cells and 1.49% of the top's, and
add 45 uW and 36 uW of clock power (make_signoff_10). `doc/plan.rst` (Spare
cells) gives the mix, count and places, and `doc/integration.rst` (Spare
cells and metal-only changes) how a change is made and judged by sign-off's
`frozen` check. One such change at each level, which keeps the function,
passed the level's sign-off under the release bars (metal_trial_1,
metal_trial_2).

Against release 1.0 no timing figure fell (runs/no_loss_1_1.rst):

| Figure | make_signoff_7 (release 1.0) | make_signoff_11 (release 1.1) |
| --- | --- | --- |
| Tile setup at SS; hold at SS / TT / FF | 17.5; 14.9 / 13.2 / 7.9 ps | 21.4; 18.3 / 13.7 / 8.4 ps |
| Top setup at SS; hold at SS / TT / FF | 36.8; 28.4 / 17.5 / 8.7 ps | 39.0; 29.1 / 19.7 / 10.9 ps |
| Flat timing: setup at SS; hold at SS / FF | 22.2; 23.7 / 8.0 ps | 30.1; 26.1 / 8.8 ps |
| TNS, both levels | 0 | 0 |
| Global routing overflow, tile / top (tracks) | 1 / 77 | 3 / 112 |
| Router violations and DRC deck markers, both levels | 0 | 0 |
| Tile peak drop at 1.0x, VDD / VSS (median) | 0.141% / 0.134% (0.022% / 0.023%) | 0.163% / 0.174% (0.022% / 0.022%) |
| Top peak drop at 1.0x, VDD / VSS (median) | 0.694% / 0.874% (0.426% / 0.486%) | 0.690% / 0.876% (0.429% / 0.488%) |
| IR sum at 1.25x, VDD / VSS | 1.04% / 1.26% | 1.07% / 1.31% |
| Power at the power virus, tile / cluster | 21.02 / 188.12 mW | 21.01 / 188.30 mW |
| Placed cells, tile / top (spares among them) | 26,462 / 12,601 | 26,475 (240) / 12,895 (192) |
| Utilization of the rows, tile / top, functional and with spares | 53.3% / 20.6% | 52.7%, 53.2% / 20.6%, 20.9% |

The maps of both levels are `doc/ir_hotspots_tile.png` and
`doc/ir_hotspots_top.png` (1.0 times power, hot spots named) and
`doc/ir_tile.png` and `doc/ir_top.png` (1.25 times power), drawn from
make_signoff_10, whose layouts make_signoff_11 rebuilt.

## Hot spots

The power-virus hot spots of both levels were named and cleared
(ir_hotspots_2): straps over the tile's trees, its clock buffers there
padded and its cells spread; M7 straps at the tiles' pitch over the spine,
the spine's logic spread, and the bump columns centred on the cluster.
The layouts of that work lost some timing on port paths, whose window
between the port budgets the hold repair had split badly. The flow now
balances setup and hold on those paths after the routed repair
(timing_balance_1). Against make_signoff_2, the last layouts before the
hot spots were cleared, release 1.0 (make_signoff_7) lowered the tile's
peak drop from 0.263% / 0.258% to 0.141% / 0.134%, the top's from 0.903% /
0.969% to 0.694% / 0.874% and the IR sum from 1.46% / 1.53% to 1.04% /
1.26%, with every timing figure at or above make_signoff_2's;
`runs/` keeps the maps from before.

## Releases

Version 1.1 is commit 18c6358, signed off at both levels by make_signoff_11
(`make signoff SIGNOFF_ARGS=--release` from a clean checkout), after
make_signoff_10 (`--record`, from a clean checkout of 6ffaab3) had written
its rows. The two commits differ only in run records. Later commits leave
the released layouts as they are: make_signoff_12 rebuilt them unchanged
from a clean checkout of dc38bf6 and signed them off again under the release
bars, with every own check passing. They change documents and run records,
the four-state reset checks, where the top's check now probes its clock
gates, spare cells and control registers and runs on its final netlist too
(xcheck_3), and add a trial metal-only change of each level with its
sign-off, for which each level's sign-off configuration takes its layout
folder as a variable (metal_trial_1, metal_trial_2). Against 1.0, version
1.1 adds the spare cells of both levels with their checks (the floorplan and
scan check's spare items and its fault, the reset check's spare probes and
its fault, the scan scripts and chain trace counting spares apart), hands
off `spare_cells.txt`, keeps 45 ps of setup in the top's repair after the
tree and sets new aims for the balance of both levels' port paths, lets the
top's balance take out the hold buffers that keep 8 ps to spare at a cost of
up to 0.5 ps of worst setup, keeps 30 ps of setup in the tile's routed
repair, and installs the pinned Python packages in `make setup`. The RTL and
the testbenches are unchanged. A first candidate at f2f7585 also passed
sign-off under the release bars (make_signoff_9), but kept 1,328 hold
buffers that its balance had found to spare (spares_3); it was not released.

Version 1.0 is commit bcc963d, signed off at both levels by make_signoff_7
after make_signoff_6 had written its rows; it has no spare cells and stays
buildable at its commit. An earlier release 1.0 at bd8a90d (make_signoff_4)
was withdrawn, because its layouts had lost timing against make_signoff_2.

`make` writes the hand-off views of both levels into `build/handoff/`, a
folder for each level with a `SHA256SUMS` file:

| File | Contents |
| --- | --- |
| `LEVEL.gds` | layout, the cluster's with the tiles merged |
| `LEVEL.lef` | abstract, with the M6 reservation of the tiles as obstructions |
| `LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | timing views, each written in a session of its own corner, without input drivers |
| `LEVEL.v` | routed netlist, with the spare cells |
| `LEVEL.spef` | parasitics (the kit's extraction rules hold one corner) |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode, written out as plain commands |
| `spare_cells.txt` | every spare cluster with its centre and cells |

`doc/integration.rst` tells you how to place the cluster: the bump grid's
offset, pins, M6 reservation, power, clocks, port budgets, scan, reset and
the spare cells.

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
mode (`constraints/`), the flow of both levels to GDS with scan, clock
trees, spare cells and hand-off views, the sign-off of both levels under
the release bars in one `make signoff` from a clean checkout with an empty
HOME (make_signoff_11), and the project's own checks on the final layouts:
scan shift through all 4 tile and 37 cluster chains, the four-state reset
check of both levels, flat timing across the hierarchy, the IR sum of both
levels, the floorplan and scan check with its spare-cell items and their
fault, and the threshold mix. A metal-only change was made on each released
level with two of its spare cells and signed off under the release bars
with sign-off's `frozen` check against the released layout
(metal_trial_1, metal_trial_2). The power-virus hot spots are named and
cleared on both levels (ir_hotspots_2), and release 1.1 keeps every timing
figure at or above release 1.0's (no_loss_1_1).

Open (`signoff/pending` is empty):

- The top's worst drop lies on VSS at the supply pins of the tiles in the
  outer columns (0.88% at 1.0 times power, 1.8 times the top's median),
  fed through the top's M7 straps over the tiles; it was lowered by the
  centred bumps but not taken further (ir_hotspots_2, make_signoff_10).
- With the spare cells the tile's peak drop rose from 0.141% to 0.163% on
  VDD and from 0.134% to 0.174% on VSS, at the R1 registers' leaf clock
  buffers in the pin row. The row draws the same power as before, but the
  clock tree, built over the changed placement, drives R1 through six
  BUFx12f there instead of seven BUFx10, each drawing 18 to 20% more
  current (tile_drop_1). The leaf buffers were not bounded, which would
  change the released clock tree; the peak is 35% of the tile's budget.
- Mutant survivors: the tile's five clock-gate enable mutants, which change
  no output and which sign-off's own benches cannot see (the clock-gate
  check runs in `make bench-gates`), and at the top `err_count[22]`, which
  needs 2^22 errors after a reset, and line 130 of the APB registers, which
  only a protocol violation reaches (top_bench_2). The bars are met at both
  levels.
- The operand ports' least input delay of 0 ps costs most of the top's
  hold buffers, at the staging registers (2,167 of 2,446, make_signoff_10),
  which draw 1.66 mW at the power virus.
- In the tile the farthest register lies 34.2 um from a spare cluster,
  beyond the 27 um pitch, because the clusters stay out of the trees'
  rows; a change there needs a longer wire than the pitch allows for.
- The metal-only changes that were tried keep the function, so no
  change of the function has been made with the spare cells, and the
  cluster's own checks were not run on the changed top (metal_trial_1,
  metal_trial_2).
- The top's four-state reset check leaves out `reset_flag` of the status
  crossing, which stays unknown after a core reset that ends before
  `presetn` has cleared the request from `pclk`. By the RTL every
  handshake clears the flag before it reads it, but no four-state run
  makes a transfer after such a reset (xcheck_3).
- No workload traced from a real program has been run. The power at a
  typical workload stands on the benches' random runs (power_typical_1):
  8.90 mW a tile and an estimated 77.0 mW for the cluster, measured before
  the spare cells went in.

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
| `make ci` | the test command: model tests of both releases, both testbenches with their coverage and mutants under `signoff` and release 1.2's testbench of the top, the tile placed with its stage checks, equivalence proof and early sign-off, then routed for its views, the top placed over it under the early sign-off, and the floorplan and scan check of both levels (14 minutes from a clean clone of dc38bf6 with an empty HOME) |
| `make` | every level to GDS, with the hand-off views of both levels in `build/handoff/` |
| `make signoff` | rebuilds every level, runs `signoff run` on the tile and then on the top (`SIGNOFF_ARGS=--record` or `--release`), then the project's own checks: scan shift, four-state reset, flat timing, IR sum, floorplan with its spare-cell fault and threshold mix (about 40 minutes with 8 layout threads and 12 sign-off jobs on 15 cores, make_signoff_8 and make_signoff_10) |
| `make eco-sources` | release 1.2's sources: copies of `rtl/`, `tb/` and `model/` in `build/eco` with the patches of `eco/` applied, redone when a source or patch changes |
| `make function-vmul_top-eco` | the changed top's testbench, coverage and mutants on those copies (under 4 minutes with 4 jobs, eco_bench_1); `make ci-vmul_top-eco` runs its testbench alone and `make model-test-eco` the patched model's tests, both in CI |
| `make eco-bench-faults` | release 1.2's testbench on five faulty sources, release 1.1's RTL among them, each of which it must fail (about 6 minutes, not in CI) |
| `make bench-gates` | both testbenches with every clock gate judged at every edge, and `make bench-gates-fault` with a fault planted in a copy of the RTL (about 15 minutes, not in CI) |
| `make vmul_tile-xcheck-spare-fault` | the tile's reset check on its final netlist with one spare clock gate's enable and one spare flop's data left open, which must fail (xcheck_2) |
| `make vmul_top-xcheck-spare-fault` | the top's reset check on its final netlist, over the final tile, with one spare clock gate's enable and one spare flop's data left open, which must fail (xcheck_3) |
| `make vmul_top-eco-xcheck` | the top's reset check on release 1.2's changed final top over the final tile and on the patched RTL's synthesized top, each in a usual run that leaves out `reset_flag` and the spare flop that the change takes, and a held run that keeps `rst_n` low until the first request from `pclk` has crossed and probes both (xcheck_4) |
| `make vmul_top-eco-xcheck-fault` | the held run's probes on the changed final top after the usual short reset, which must fail (xcheck_4) |
| `make vmul_tile-metal-trial`, `vmul_top-metal-trial` | the level's trial metal-only change on a copy of its final database, routed, timed and written for sign-off (under a minute) |
| `make vmul_tile-metal-trial-signoff`, `vmul_top-metal-trial-signoff` | the whole sign-off of that change with `[frozen]` against the released level (`SIGNOFF_ARGS=--release` for the release bars; 9 and 20 minutes, metal_trial_1 and metal_trial_2) |
| `make vmul_top-eco-scan-sim` | the top's chain trace and scan shift on release 1.2's changed top, with its chain record and edit list, accepting only the spare flop that the list splices (eco_scan_1) |
| `make vmul_top-eco-scan-sim-fault` | the same check on a copy with the spliced spare moved and another spare spliced, which passes only when the check fails and names both (eco_scan_1) |
| `make check-floorplan-eco`, `check-floorplan-eco-fault` | the floorplan and scan check with the changed top's chains and spare cells judged on its final DEF against the edit list, and its fault run with one listed spare pin moved and an unlisted spare flop on a chain (eco_scan_1) |
| `make pictures` | the layout pictures in `doc/` from the built GDS |
| `make hot-spots` | names the hot spots of both levels' power-virus maps from their sign-off runs, and draws them into `doc/` with `HOT_SPOTS_RUN` set to the run's name |
| `make vmul_tile-place`, `vmul_tile-route`, `vmul_top-finish` ... | one stage of one level; each stage saves its database and is redone only when the content of its inputs changes |

`.ci/run` calls `make ci`.
