make_signoff_3: the hot spots cleared, both levels signed off, one own check failed
===================================================================================

A fresh clone of commit 8b6e407 with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in 78
minutes (19:39 to 20:58). This is the layout of ir_hotspots_2: the tile
with its trees strapped, its clock buffers there padded and its density at
0.60, and the top with M7 at the tiles' pitch over the spine and channels,
a density of 0.45 and centred bump columns. The flow gave exactly the
layouts of the trials (tile 28,696 cells, setup 13.0 ps in the flow; top
18,818 cells, 59.5 ps). Both levels signed off, and both rows were written
to ``runs/signoff.csv``::

    figures: bench_lane_ops_per_cycle=1 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=6 synth_cells=24345 die_area_um2=7430 core_area_um2=7241 cell_area_um2=4014.9 wire_length_um=1.5266e+05 power_mw=21.019 period_ns=0.943 setup_slack_ns=0.010943 hold_slack_ns=0.006176 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 3206 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8122 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2531.7 wire_length_um=3.4041e+05 power_mw=188.2 period_ns=0.943 setup_slack_ns=0.051992 hold_slack_ns=0.003911 timed_endpoints=16775 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/vmul_tile.toml -j 4 --release`` in the same checkout,
into a folder of its own, then held the tile to the release bars and to the
row just written (20:05 to 20:36)::

    SIGNOFF PASS vmul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run was started and stopped, because of the miss below.

Own checks
----------

Scan shift (4 tile and 37 cluster chains), the four-state reset check of
both levels and the threshold mix passed. Flat timing met setup by 22.2 ps
at SS and hold by 8.5 ps at SS and 4.1 ps at FF, in ``func`` and
``shift``, with 3,045 hold buffers. The IR sum at 1.25 times power read
1.04% on VDD (top 0.85%, tile 0.19%) and 1.27% on VSS (top 1.09%, tile
0.19%), against 3%.

``check-floorplan`` failed on one of its 24 checks::

    check_floorplan: tile.ir_sources: FAIL, VDD: 0 sources off the crossings, 200 crossings without one; VSS: 0 sources off the crossings, 200 crossings without one

The tile's M6 pairs over the trees' rows are supply pins, and the top's
grid joins its M7 straps to them (80 V6 arrays on each pair in a row of
four tiles), but the tile's sign-off still fed only the pairs that reach
its edges. The tile's drop was therefore measured with fewer feed points
than the top gives it, which errs high. Commit 4f5de7f adds the 400
crossings with the tree pairs to ``signoff/vmul_tile.toml``, and the check
then passes on this build (24 passed, 0 failed). The release run
(make_signoff_4) is the whole run of that commit.
