make_signoff_8: the first release 1.1 candidate's record run
=============================================================

This run and make_signoff_9 signed off a first candidate of release 1.1,
which kept 1,328 hold buffers that the top's balance had found to spare.
The flow then took them out (spares_3), and release 1.1 was recorded by
make_signoff_10 and signed off by make_signoff_11.

A fresh clone of commit 7667c14 with an empty build folder and an empty
HOME ran ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
in 41 minutes (14:38 to 15:18 by the machine's clock). It rebuilt both
levels with their spare cells and hand-off folders, ran the tile's whole
sign-off and then the top's, and then the project's own checks. Both
levels signed off, every own check passed, and make exited without an
error. The rows that it wrote are committed in ``runs/signoff.csv``.

The top's synthesized netlist has 8,125 cells, against 8,117 in release
1.0, from unchanged RTL, constraints and script: the top is synthesized
against the tile's timing view at SS, which the tile's new layout changed.
The tile's is 24,345 cells, as before.

The last lines of the tile's report::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_ops_per_cycle=1 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=6 synth_cells=24345 die_area_um2=7430 core_area_um2=7241 cell_area_um2=4005.5 wire_length_um=1.5218e+05 power_mw=21.012 period_ns=0.943 setup_slack_ns=0.021415 hold_slack_ns=0.008425 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

And of the top's::

    PASS  drc          3 of 3 items passed, 1266 s
            note: the deck ran on 166 of the die's 828 windows; --seed draws others
            note: 324356 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8125 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2628.3 wire_length_um=3.4342e+05 power_mw=189.16 period_ns=0.943 setup_slack_ns=0.039407 hold_slack_ns=0.010886 timed_endpoints=16697 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layouts
-----------

Each level's final summary, the layout's own timing at SS::

    vmul_tile: cells 28577, cell_area_um2 4005.5, setup_wns_ps 19.6, hold_wns_ps 8.8, SLVT 6.2%
    vmul_top:  cells 20040, cell_area_um2 62068.1, setup_wns_ps 42.5, hold_wns_ps 11.5, SLVT 9.5%

The top's balance after the routed repair found 190 of 4,707 ends short of
its aims (setup 43 ps, hold 29 ps at SS and 11.5 ps at FF) and changed
187; it then took the removal of 1,328 hold buffers with 8 ps to spare
back, since the removal lowered the level's worst setup from 42.75 to
42.61 ps. These are the figures of trial D in spares_2, whose layout this
run repeats. ``make vmul_top-hold-buffers HOLD_STAGE=6_final`` counts
3,774 hold buffers in the top, 3,491 of them at the staging registers
(2,289 and 1,949 in release 1.0); sign-off's power gives them 2.52 mW at
the power virus.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``vmul_tile-scan-sim``, ``vmul_top-scan-sim``)
     - PASS, 4 tile and 37 cluster chains shifted on the final netlists;
       15 spare flops of the tile and 12 of the top counted apart
   * - Four-state reset (``vmul_tile-xcheck``, ``vmul_top-xcheck``)
     - PASS on 2 netlists at each level; the final tile's probes hold 26
       clock gates, 15 of them spare, and 15 spare flops, 6,144 samples
       with none unknown
   * - Flat timing, ``func`` and ``shift``
     - setup 30.1 ps at SS, hold 26.1 ps at SS and 8.8 ps at FF, 1,712
       staging-to-tile paths with hold 82.5 ps at SS and 21.0 ps at FF
   * - IR sum at 1.25 times power, both levels added
     - VDD top 0.89%, tile 0.20%, sum 1.09%; VSS top 1.10%, tile 0.22%,
       sum 1.32%; against 3%
   * - Floorplan and scan (``check-floorplan``)
     - 28 passed, 0 failed; tile 52.7% functional of its rows, aim 52%
       +-2, and 53.2% with 240 spare cells in 15 clusters; top 12
       clusters, 192 cells, 16 of them in the fence's group
   * - Spare-cell fault (``check-floorplan-fault``)
     - PASS: with a spare output joined to a functional net and a spare
       input moved off its tie, ``tile.spare_nets`` failed and named both
       pins
   * - Threshold mix (``vt-share``)
     - 2 passed, 0 failed; SLVT 7.4% of the tile's and 3.7% of the top's
       placed cells, spares left out

Hot spots
---------

Afterwards ``make hot-spots HOT_SPOTS_RUN=make_signoff_8``,
``make ir-sum IR_PICTURES=doc IR_SUM_RUN=make_signoff_8`` and
``make pictures`` in the same checkout drew the maps and layout pictures
in ``doc/``::

    hot_spots: VDD: peak 0.163% at clkbuf_leaf_3__03580_ (58.97, 1.35), median 0.022%, 7 hot spots of bins at 70% of the peak or more
    hot_spots: VSS: peak 0.174% at clkbuf_leaf_3__03580_ (58.97, 1.62), median 0.022%, 9 hot spots of bins at 70% of the peak or more
    hot_spots: VDD: peak 0.709% at rebuffer6766 (390.31, 98.01), median 0.436%, 20 hot spots of bins at 70% of the peak or more
    hot_spots: VSS: peak 0.881% at g_lane[3].u_tile (397.22, 132.04), median 0.494%, 23 hot spots of bins at 70% of the peak or more

The first two lines are the tile's, the last two the top's. The tile's
peaks on both rails now lie at the leaf clock buffers of the R1 registers'
gated clock in the first row (``clkbuf_leaf_0`` to ``_5`` of
``_03580_``), where release 1.0's VDD peak already lay (0.141% at
``clkbuf_leaf_1__03580_``); its VSS peak moved there from an R2 register
(0.134%). The R1 registers give 36 to 45% of the power under each of these
spots, and no spare cell lies in them. Why the spots rose by 0.02 to 0.04
points was not traced further. The top's VDD peak lies over the east
staging registers, as in release 1.0 (0.694%), and its VSS peak at lane
3's supply pins rose from 0.874% to 0.881%.
