make_signoff_6: both levels signed off on the balanced layouts
==============================================================

A fresh clone of commit e1504ef with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in 90
minutes (05:00 to 06:29). It rebuilt both levels and their hand-off
folders, ran the tile's whole sign-off and then the top's, and then the
project's own checks. The flow gave exactly the layouts of make_signoff_5's
last top run (the same SHA-1 sums of both levels' ``6_final.odb``). Both
levels signed off, every own check passed, and the make exited without an
error. The rows that it wrote to ``runs/signoff.csv`` equal those already
there, so the file did not change.

The last lines of the tile's report::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_ops_per_cycle=1 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=6 synth_cells=24345 die_area_um2=7430 core_area_um2=7241 cell_area_um2=4015.7 wire_length_um=1.5266e+05 power_mw=21.02 period_ns=0.943 setup_slack_ns=0.017528 hold_slack_ns=0.007947 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

And of the top's::

    PASS  drc          3 of 3 items passed, 3019 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8117 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2479 wire_length_um=3.3835e+05 power_mw=188.12 period_ns=0.943 setup_slack_ns=0.036794 hold_slack_ns=0.008711 timed_endpoints=16727 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``vmul_tile-scan-sim``, ``vmul_top-scan-sim``)
     - PASS, 4 tile and 37 cluster chains shifted on the final netlists
   * - Four-state reset (``vmul_tile-xcheck``, ``vmul_top-xcheck``)
     - PASS on 2 netlists at each level
   * - Flat timing, ``func`` and ``shift``
     - setup 22.2 ps at SS, hold 23.7 ps at SS and 8.0 ps at FF, 1,712
       staging-to-tile paths with hold 66.6 ps at SS and 25.2 ps at FF,
       2,289 hold buffers, parasitics on every driver with a load
   * - IR sum at 1.25 times power, both levels added
     - VDD top 0.87%, tile 0.18%, sum 1.04%; VSS top 1.09%, tile 0.17%,
       sum 1.26%; against 3%
   * - Floorplan and scan (``check-floorplan``)
     - 24 passed, 0 failed
   * - Threshold mix (``vt-share``)
     - 2 passed, 0 failed; SLVT 8.7% of the tile's and 3.7% of the top's
       placed cells (7.4% and 10.9% of the final cells, hold buffers
       included)

Hot spots
---------

Afterwards ``make hot-spots HOT_SPOTS_RUN=make_signoff_6`` and
``make ir-sum IR_PICTURES=doc IR_SUM_RUN=make_signoff_6`` in the same
checkout drew the maps in ``doc/``::

    hot_spots: VDD: peak 0.141% at clkbuf_leaf_1__03580_ (23.54, 1.89), median 0.022%, 17 hot spots of bins at 70% of the peak or more
    hot_spots: VSS: peak 0.134% at r2_two[20]$_DFF_P_ (66.26, 7.56), median 0.023%, 20 hot spots of bins at 70% of the peak or more
    hot_spots: VDD: peak 0.694% at clkbuf_leaf_2__03492_ (398.47, 96.39), median 0.426%, 15 hot spots of bins at 70% of the peak or more
    hot_spots: VSS: peak 0.874% at g_lane[3].u_tile (397.22, 132.04), median 0.486%, 21 hot spots of bins at 70% of the peak or more

The first two lines are the tile's, the last two the top's. The tile's
peaks and spots are those of make_signoff_4: the balance changed only
buffers on the port paths. The top's VDD peak moved from a tile's supply
pins (0.680%) to a leaf clock buffer over the east staging registers
(0.694%), and its VSS peak at lane 3's supply pins rose from 0.869% to
0.874%.

Against the layouts before the hot spots were cleared (make_signoff_2):

.. list-table::
   :header-rows: 1

   * - Figure
     - make_signoff_2
     - make_signoff_6
   * - Tile peak drop at 1.0 times power, VDD / VSS (median)
     - 0.263% / 0.258% (0.051% / 0.052%)
     - 0.141% / 0.134% (0.022% / 0.023%)
   * - Top peak drop at 1.0 times power, VDD / VSS (median)
     - 0.903% / 0.969% (0.548% / 0.549%)
     - 0.694% / 0.874% (0.426% / 0.486%)
   * - IR sum at 1.25 times power, VDD / VSS
     - 1.46% / 1.53%
     - 1.04% / 1.26%
   * - Tile setup at SS; hold at SS / FF
     - 14.2; 10.0 / 7.2 ps
     - 17.5; 14.9 / 7.9 ps
   * - Top setup at SS; hold at SS / FF
     - 26.6; 18.6 / 5.8 ps
     - 36.8; 28.4 / 8.7 ps
   * - Flat timing: setup at SS; hold at SS / FF
     - 2.1; 21.1 / 7.3 ps
     - 22.2; 23.7 / 8.0 ps
   * - TNS, both levels
     - 0
     - 0
   * - Global routing overflow, tile / top (tracks, final report)
     - 2 / 190
     - 1 / 77
   * - Router violations, DRC deck markers
     - 0, 0
     - 0, 0
   * - Top cells in the layout's own count; hold buffers among them
     - 19,297; 3,552
     - 18,171; 2,289

Every timing figure is at or above make_signoff_2's.
