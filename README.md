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

Figures are from the runs named beside them, on commits up to 7b9d9b8 (records in
`runs/`). Limits are the specification's.

| Target | Limit | Tile | Cluster top |
| --- | --- | --- | --- |
| Sign-off (`signoff run`) | SIGNOFF PASS | **PASS**, 28 checks (tile_signoff_2) | **not signed off**: FAIL, 27 checks passed on its third whole run, routing, constrained and record open (top_signoff_3), see Open |
| Setup slack at SS, func | >= 0 | +20.2 ps (tile_signoff_2) | +10.8 ps (top_signoff_2); flat +25.6 ps (top_route_1) |
| Hold slack at SS and FF | >= 0 | +8.8 / +7.2 ps (tile_signoff_2) | +6.5 ps at FF (top_signoff_2); flat +2.7 ps at FF (top_route_1), -0.3 ps on the later layout (top_route_3, open) |
| Static IR drop, 1.25x power virus, per rail from the bump | < 3% (shared 0.5% tile, 1.9% top at 1.0x) | 0.254% VDD, 0.250% VSS at 1.0x (tile_signoff_2) | top 0.92% VDD, 0.98% VSS at 1.0x (top_signoff_2); both levels added at 1.25x: 1.47% VDD, 1.53% VSS (top_ir_3) |
| Tile utilization at RTL freeze | 52% | 52.7% placed, 55.5% final (tile_place_11, tile_signoff_2) | |
| Channels between tiles | <= 10 um | | 8.208 um (top_route_1) |
| SLVT share of cells | <= 35% | 9.5% final (vt_share_1) | 10.1% of the top's cells (vt_share_1) |
| Dependent accumulates per lane per cycle | 1 | 1.0 (tile bench, workload) | 1.0 (top bench, workload) |
| Lane results per cycle | 1 per lane | 1.0 | 8.0 |
| Multiply-add latency, port to port | tile <= 6, cluster <= 9 | 6 | 9 |
| Cells | planned 26,000 tile, 14,000 top | 24,345 synthesized, 28,323 final | 8,098 synthesized, 20,140 final with 4,487 hold buffers (top_route_1) |

## RTL freeze

The RTL is frozen at commit 7bc95d4: the runs since then call for no RTL
change, and a later change needs a reason from a report, a review or a
failing test. The tile's outline was fixed from that netlist for 52%
utilization at 105.84 x 70.2 um (260 rows), a die area of 7,430 um2 per
tile (tile_place_11). The cluster's die is 452.304 x 174.96 um, 79,135 um2
(top_route_1).

## Closed and open

Closed: the specification and its reference model (`model/`), the full RTL
(`rtl/`, one module per file), a self-checking testbench per level with the
power-virus workload (`tb/`), constraints by mode (`constraints/`), the flow
of both levels to GDS with scan, clock trees and hand-off views, the tile's
sign-off (SIGNOFF PASS), flat timing across the hierarchy, the scan shift
simulation through all 4 tile and 37 cluster chains, the four-state reset
check of both levels, the IR sum of both levels, and the floorplan check.

Open (the cluster is not signed off; `signoff/pending` lists each miss
with its figure):

- Routing at the top: 2,976 end-of-line markers on M5 where the top's wires
  end on the tiles' pins, against the tile's own wires that the top's
  abstract of the tile shows; the DRC deck on the merged GDS finds none
  (top_signoff_2).
- The 32 scan outputs that the tile chains drive have no timing arc in the
  tile's views, so they are unconstrained at the top, and placing the top
  stops on them. CI therefore places the tile alone and holds the top's
  synthesized netlist to the early sign-off; the top's floorplan check runs
  in `make signoff`.
- Flat timing on the latest top layout misses hold by 0.3 ps at FF from an
  operand port into the staging registers (top_route_3).
- The top has no recorded row in `runs/signoff.csv` yet. Its mutants, which
  timed out in top_signoff_2, now pass with the hardened tile kept
  unmutated (top_bench_1).
- Mutant survivors: at the tile, clock-gate enable mutants that change no
  output; at the top, three that no legal test at the specified clocks
  reaches (top_bench_1). The bars are met at both levels.
- The operand ports' least input delay of 0 ps costs about 2,700 hold
  buffers at the staging registers, which chip integration may want to
  revisit.

## Build and test

You need the tools of the `chip` machine on the path: the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts at `$FLOW_HOME`
with its ASAP7 platform, Verilator, KLayout, Python 3.11, and the `signoff`
command, which is the project's sign-off. Make `build/` a link to a folder
outside the checkout if you want results kept between checkouts.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, both testbenches with their coverage and mutants under `signoff`, the tile placed with its stage checks, equivalence proof and early sign-off, then routed for its views, the top's synthesized netlist under the early sign-off, and the tile's floorplan and scan check |
| `make` | every level to GDS with its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | rebuilds every level, runs `signoff run` on the tile and then the top, and the project's own checks (scan shift, four-state reset, flat timing, IR sum, floorplan, threshold mix) |
| `make vmul_tile-place`, `vmul_tile-route`, `vmul_top-finish` ... | one stage of one level; each stage saves its database and is redone only when the content of its inputs changes |

`.ci/run` installs the Python test runner and calls `make ci`.
