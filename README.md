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

Release 1.2 is commit bbb6755. It is release 1.1 with one change of
function made in the metal and via layers of the top alone: STATUS bit 3
`RESET_SEEN`, which tells software that the core domain was reset since
its last STATUS read, and ID revision 0x02. The tile is 1.1's. Every figure
below comes from one `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of that commit with an empty build folder and an empty HOME
(make_signoff_14), in which the tile and the changed top passed sign-off
under the release bars, the top's `frozen` check against release 1.1
included, and every own check passed. The rows in `runs/signoff.csv` that
it was held to were written by make_signoff_13 (`--record`, from a clean
checkout of b6fdc56) on the same layouts. make_signoff_15 ran the same
command from a clean checkout of 946568b, where flat timing fails on a
negative figure and its fault run is one of the own checks (flat_check_1):
the layouts, verdicts and figures were the same, and every own check
passed, the fault run failing as it must. Limits are the specification's.

| Target | Limit | Tile | Cluster top |
| --- | --- | --- | --- |
| Sign-off (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 31 checks with `frozen` |
| Setup slack at SS, func | >= 0 | +21.4 ps | +39.0 ps |
| Hold slack at SS and FF | >= 0 | +18.3 / +8.4 ps | +29.1 / +10.9 ps |
| Flat timing across the hierarchy, func and shift | >= 0 | | setup +30.1 ps at SS, hold +26.1 ps at SS and +8.8 ps at FF, no net passed by; the check fails below 0 and on its fault copy (make_signoff_15) |
| Static IR drop, 1.25x power virus, per rail from the bump, both levels added | < 3% (0.5% tile, 1.9% top at 1.0x) | 0.163% VDD, 0.174% VSS at 1.0x | top 0.69% VDD, 0.88% VSS at 1.0x with the tiles' power; both levels at 1.25x: **1.07% VDD, 1.31% VSS** |
| Power at the power virus, TT | | 21.01 mW | 188.30 mW with the eight tiles |
| Metal-only change against release 1.1 | no cell added, removed, moved or resized | | 0 / 0 / 0 / 0, 24 nets routed again, 11 spare cells of cluster 0 taken |
| Tile utilization at RTL freeze | 52% | 52.7% placed at freeze (tile_place_11); now 52.7% functional, 53.2% with the spare cells | |
| Die area | tile 7,430 um2, cluster 79,136 um2 | 7,430 um2 (105.84 x 70.2 um) | 79,135 um2 (452.304 x 174.96 um) |
| Channels between tiles | <= 10 um | | 8.208 um |
| SLVT share of cells | <= 35% | 7.4% placed, 6.2% final | 3.7% of the top's cells placed, 9.9% final (hold buffers included) |
| Dependent accumulates per lane per cycle | 1 | 1.0 (tile bench, workload) | 1.0 (cluster bench, workload) |
| Lane results per cycle | 1 per lane | 1.0 | 8.0 |
| Multiply-add latency, port to port | tile <= 6, cluster <= 9 | 6 | 9 |
| Cells | planned 26,000 tile, 14,000 top | 24,345 synthesized, 28,577 final | 8,137 synthesized from the patched RTL, 18,712 final with 2,446 hold buffers |
| Spare cells for metal-only changes | | 240 in 15 clusters of 16; farthest register 34.2 um from a cluster | 192 in 12 clusters of 16, 11 taken by release 1.2; farthest register 42.1 um |

`runs/release_1_2.rst` holds the whole comparison of the two releases,
each mode and corner, drop, power, `frozen`'s counts and the spare cells of
every cluster. Every figure of release 1.2 equals 1.1's but four of the
top, each named there with its path. The worst setup slack is 0.025 ps
lower on the same path (`opnd_a[136]` to `u_stage.stage_a[136]`), because
the port budgets count from another reference register once the spare
flop's data pin is driven, and hold in shift at FF falls by 0.024 ps for
the same reason. Setup in shift falls from 4141 to 4056 ps on the APB read
path that now runs through the change's XNOR2, and hold at TT by 0.002 ps
from coupling on the `pclk` root net.

## Release 1.2

A core reset clears the sticky flags, OP_COUNT and ERR_COUNT, but in 1.0
and 1.1 a reset that falls between two STATUS reads and ends before the
second is never reported, so a restarted OP_COUNT looks like a wrap.
`RESET_SEEN` is set by every core reset and cleared by the first STATUS read
that returns it (`doc/interface.rst`, Core resets seen by software). It is
made without new masks for the base layers:

- `rtl/`, `tb/`, `model/` and the flow scripts stay at release 1.1, so
  that `make` still builds 1.1's databases unchanged (the same final DEF
  sums as make_signoff_11 in make_signoff_13). The RTL, testbench and model
  changes are patches in `eco/`, which `make eco-sources` applies to copies
  under `build/eco`. The 1.2 ID value is written in the patch of
  `vmul_apb_regs.sv`, so every source file of the tile stays byte-identical.
- The layout change is the edit list `flow/metal/vmul_top_eco.txt`, which
  `make vmul_top-eco` applies to a copy of the released top's final
  database and routes incrementally (eco_1). It takes eleven cells of spare
  cluster 0: the new register is its `SDFHx1`, with an AOI22, two NOR2, a
  NAND2 and an inverter for its next state, an inverter and an OAI22 for
  STATUS bit 3, and an XOR2, an XNOR2 and a NAND2 for ID bits 8 and 9. The
  flop joins scan chain 0 between two flops of its own clock leaf, and
  the change writes the 1.2 chain record and marks the taken cells in
  `spare_cells.txt`. `doc/vmul_top_eco_change.png` draws the wires it
  routed in black over M2 to M4 around the cluster (`make
  vmul_top-eco-picture`, from the changed layout whose DEF sum equals
  make_signoff_14's).
- `signoff/vmul_top_eco.toml` signs off the changed top with the same
  locked limits, the patched RTL and its synthesized netlist, and a
  `frozen` table that keeps release 1.1's netlist, base layers, placement,
  clock tree, ports, pins, pin order and outline except the fifteen
  rewired cells. Equivalence proves the changed layout equal to the
  patched RTL. `make signoff` signs off the tile and the changed top, and
  `make vmul_top-1.1-signoff` still runs the released top's own
  configuration.
- The patched testbench states ID 0x564D0206 itself and checks
  `RESET_SEEN` after power-up, after core resets of 1, 4 and 40 cycles,
  on a second read, for a reset between the clear and access edges, for a
  read during reset, for a reset in the clearing cycle and for writes with
  bit 3 set. It fails on release 1.1's RTL and on four other faulty copies
  (eco_bench_1).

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
`frozen` check. Before release 1.2, one change at each level that keeps
the function passed the level's sign-off under the release bars
(metal_trial_1, metal_trial_2). Release 1.2 took eleven of cluster 0's
fourteen logic cells; the other eleven clusters of the top and every
cluster of the tile are untouched.

Release 1.1 kept every timing figure of release 1.0 or raised it
(runs/no_loss_1_1.rst). The maps of both levels are
`doc/ir_hotspots_tile.png` and `doc/ir_hotspots_top.png` (1.0 times power,
hot spots named) and `doc/ir_tile.png` and `doc/ir_top.png` (1.25 times
power), drawn from make_signoff_10, whose layouts make_signoff_11 rebuilt;
release 1.2 changes no drop figure.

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

Version 1.2 is commit bbb6755, signed off by make_signoff_14 (`make signoff
SIGNOFF_ARGS=--release` from a clean checkout) after make_signoff_13
(`--record`, from a clean checkout of b6fdc56) had written its rows; the two
commits differ only in run records. Against 1.1 it adds STATUS bit 3
`RESET_SEEN` and ID revision 0x02, made in metal on 1.1's top with eleven
spare cells (see Release 1.2), and hands off the changed top in
`build/handoff/vmul_top-1.2` with the tile's 1.1 folder. The flow gained a
splice of a spare flop into a recorded chain, the slack of every rewired
pin in both modes, the changed top's own checks (chain trace and shift,
floorplan and scan check judging the used spares by the edit list, each
with its fault, and the reset check's held run) and the function's patches
and checks in `eco/`.

Version 1.1 is commit 18c6358, signed off at both levels by make_signoff_11
(`make signoff SIGNOFF_ARGS=--release` from a clean checkout), after
make_signoff_10 (`--record`, from a clean checkout of 6ffaab3) had written
its rows. The two commits differ only in run records. Later commits leave
the released layouts as they are: make_signoff_12 rebuilt them unchanged
from a clean checkout of dc38bf6 and signed them off again under the release
bars, with every own check passing, and make_signoff_13 rebuilt them
unchanged again. The released top's configuration
(`signoff/vmul_top.toml`, `make vmul_top-1.1-signoff`) still runs on them
and passes every check but `record`, whose rows in `runs/signoff.csv` are
now release 1.2's, since both configurations sign off as `vmul_top`
(release_1_2). Between 1.1 and 1.2 came the four-state reset checks, where
the top's check now probes its clock gates, spare cells and control
registers and runs on its final netlist too (xcheck_3), and a trial
metal-only change of each level with its sign-off, for which each level's
sign-off configuration takes its layout folder as a variable
(metal_trial_1, metal_trial_2). Against 1.0, version 1.1 adds the spare cells of both levels with their checks (the floorplan and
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

`make` writes the hand-off views into `build/handoff/`, a folder with a
`SHA256SUMS` file for the tile, for release 1.1's top and for release
1.2's top (`vmul_top-1.2`, which also holds the 1.2 `scan_chains.txt`):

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
HOME (make_signoff_11 for release 1.1, make_signoff_14 for the tile and
release 1.2's top), and the project's own checks on the final layouts:
scan shift through all 4 tile and 37 cluster chains, the four-state reset
check of both levels, flat timing across the hierarchy with its fault, the
IR sum of both levels, the floorplan and scan check with its spare-cell items and their
fault, and the threshold mix. A metal-only change was made on each released
level with two of its spare cells and signed off under the release bars
with sign-off's `frozen` check against the released layout
(metal_trial_1, metal_trial_2). The power-virus hot spots are named and
cleared on both levels (ir_hotspots_2), and release 1.1 keeps every timing
figure at or above release 1.0's (no_loss_1_1). Release 1.2 is the first
change of function made in metal with the spare cells: its patches,
testbench, model and mutants (eco_bench_1), the change on the released top
(eco_1), its chain and floorplan checks (eco_scan_1) and reset check
(xcheck_4), and its sign-off under the release bars with `frozen` against
release 1.1 and every own check of the changed top (make_signoff_14, and
make_signoff_15 with flat timing judged on its figures).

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
  needs 2^22 errors after a reset, and line 130 of the APB registers (132
  of release 1.2's patched copy), which only a protocol violation reaches
  (top_bench_2, eco_bench_1). The bars are met at both levels.
- The operand ports' least input delay of 0 ps costs most of the top's
  hold buffers, at the staging registers (2,167 of 2,446, make_signoff_10),
  which draw 1.66 mW at the power virus.
- In the tile the farthest register lies 34.2 um from a spare cluster,
  beyond the 27 um pitch, because the clusters stay out of the trees'
  rows; a change there needs a longer wire than the pitch allows for.
- The four-state reset check's usual run ends the core reset before
  `presetn` acts, an order that the power-up rule (interface, Resets)
  excludes, and leaves out `reset_flag` of the status crossing and release
  1.2's `RESET_SEEN` register, which stay unknown after it. The held run,
  which keeps `rst_n` low until the request that `presetn` clears has
  crossed to `clk`, finds both known. No four-state run makes a transfer,
  so neither register's clear is simulated with unknowns, and none ends
  the core reset after `presetn`'s cycle but before that crossing, which
  the rule allows (xcheck_4).
- Where a core reset falls inside a STATUS read that returns
  `RESET_SEEN` set, the testbench cannot tell whether the reset came
  before the clear edge or after the access edge, and judges the bit again
  at the next read without a reset. The sweep of one-cycle resets across a
  read's edges runs with `clk` at 1.0 ns only, where every read starts at
  the same phase (eco_bench_1).
- Other mutant draws of the changed top (seeds 2 and 3) pass the bars but
  leave survivors in release 1.1's logic: the CTRL write one `pclk` early,
  `op_count[18]`, terms of the issue-ready logic whose extra issues a reset
  discards, clock-gate override and scan-enable mutants that only
  `make bench-gates` sees, and one on `!ack_seen` in the handshake's first
  request, not yet analysed (eco_bench_1).
- The floorplan and scan check judges the pins that the edit list names
  and the spare cells that it uses. A functional pin moved onto one of the
  change's nets without a line in the list is left to equivalence and
  `frozen`, and the chain trace does not check the spliced flop's SE and
  CLK, which the scan shift covers without delays (eco_scan_1).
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
| `make ci` | the test command: model tests of both releases, both testbenches with their coverage and mutants under `signoff` and release 1.2's testbench of the top, the tile placed with its stage checks, equivalence proof and early sign-off, then routed for its views, the top placed over it under the early sign-off, and the floorplan and scan check of both levels (12.5 minutes from a clean clone of 946568b with an empty HOME, beside a sign-off run) |
| `make` | every level to GDS, with the hand-off views of both levels in `build/handoff/` |
| `make signoff` | rebuilds every level with release 1.2's change, runs `signoff run` on the tile and then on the changed top (`SIGNOFF_ARGS=--record` or `--release`), then the project's own checks on them: scan shift and its fault, four-state reset, flat timing and its fault, IR sum, floorplan and scan with the edit list and its fault, the tile's spare-cell fault and the threshold mix (32 minutes with 8 layout threads and 12 sign-off jobs on 15 cores, make_signoff_15) |
| `make vmul_top-1.1-signoff` | the released 1.1 top's own sign-off configuration on its rebuilt layout |
| `make vmul_top-eco`, `vmul_top-eco-handoff` | release 1.2's change on a copy of the released top's final database, with the slack of every rewired pin before and after, and its hand-off folder (under a minute, and 4 minutes for the views) |
| `make eco-sources` | release 1.2's sources: copies of `rtl/`, `tb/` and `model/` in `build/eco` with the patches of `eco/` applied, redone when a source or patch changes |
| `make function-vmul_top-eco` | the changed top's testbench, coverage and mutants on those copies (under 4 minutes with 4 jobs, eco_bench_1); `make ci-vmul_top-eco` runs its testbench alone and `make model-test-eco` the patched model's tests, both in CI |
| `make eco-bench-faults` | release 1.2's testbench on five faulty sources, release 1.1's RTL among them, each of which it must fail (about 6 minutes, not in CI) |
| `make bench-gates` | both testbenches with every clock gate judged at every edge, and `make bench-gates-fault` with a fault planted in a copy of the RTL (about 15 minutes, not in CI) |
| `make vmul_tile-xcheck-spare-fault` | the tile's reset check on its final netlist with one spare clock gate's enable and one spare flop's data left open, which must fail (xcheck_2) |
| `make vmul_top-xcheck-spare-fault` | the top's reset check on its final netlist, over the final tile, with one spare clock gate's enable and one spare flop's data left open, which must fail (xcheck_3) |
| `make vmul_top-eco-xcheck` | the top's reset check on release 1.2's changed final top over the final tile and on the patched RTL's synthesized top, each in a usual run that leaves out `reset_flag` and the spare flop that the change takes, and a held run that keeps `rst_n` low until the first request from `pclk` has crossed and probes both (xcheck_4) |
| `make vmul_top-eco-xcheck-fault` | the held run's probes on the changed final top after the usual short reset, which must fail (xcheck_4) |
| `make vmul_tile-metal-trial`, `vmul_top-metal-trial` | the level's trial metal-only change on a copy of its final database, routed, timed and written for sign-off (under a minute). The released layouts do not need these changes, so they stay out of `make`, `make signoff` and CI. They ran at a4d5e82 and 5551cf1 (metal_trial_1, metal_trial_2), and again at 946568b (make_signoff_15) |
| `make vmul_tile-metal-trial-signoff`, `vmul_top-metal-trial-signoff` | the whole sign-off of that change with `[frozen]` against the released level (`SIGNOFF_ARGS=--release` for the release bars; 9 and 20 minutes, at a4d5e82 and 5551cf1, metal_trial_1 and metal_trial_2) |
| `make vmul_top-eco-flat-timing` | flat timing of release 1.2's changed top over the final tile in `func` and `shift`, which fails when a worst setup or hold slack is below zero or a staging-to-tile path fails (flat_check_1) |
| `make vmul_top-eco-flat-timing-fault` | the same on a fault copy of the top's constraints with `clk`'s margins raised by 200 ps for setup and 100 ps for hold, which passes only when the check fails in both modes and names the 15 figures listed for them (flat_check_1) |
| `make vmul_top-eco-scan-sim` | the top's chain trace and scan shift on release 1.2's changed top, with its chain record and edit list, accepting only the spare flop that the list splices (eco_scan_1) |
| `make vmul_top-eco-scan-sim-fault` | the same check on a copy with the spliced spare moved and another spare spliced, which passes only when the check fails and names both (eco_scan_1) |
| `make check-floorplan-eco`, `check-floorplan-eco-fault` | the floorplan and scan check with the changed top's chains and spare cells judged on its final DEF against the edit list, and its fault run with one listed spare pin moved and an unlisted spare flop on a chain (eco_scan_1) |
| `make pictures` | the layout pictures in `doc/` from the built GDS |
| `make hot-spots` | names the hot spots of both levels' power-virus maps from their sign-off runs, and draws them into `doc/` with `HOT_SPOTS_RUN` set to the run's name |
| `make vmul_tile-place`, `vmul_tile-route`, `vmul_top-finish` ... | one stage of one level; each stage saves its database and is redone only when the content of its inputs changes |

`.ci/run` calls `make ci`.
