make_signoff_10: release 1.1's record run
=========================================

A fresh clone of commit 6ffaab3 with an empty build folder and an empty
HOME ran ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
in 38 minutes (16:17 to 16:55 by the machine's clock). It rebuilt both
levels with their spare cells and hand-off folders, ran the tile's whole
sign-off and then the top's, and then the project's own checks. Both
levels signed off, every own check passed, and make exited without an
error. The rows that it wrote are committed in ``runs/signoff.csv``.

Against make_signoff_8 only the top's balance changed (spares_3): the tile's
final DEF has the same SHA-1 sum, and every tile figure is the same. The
top's balance kept its removal of 1,328 hold buffers::

    balance: 4707 ends, 190 short of setup 43, hold 29 / 11.5 ps
    balance: mend worst after: 42.745 29.1337 11.5413
    balance: kept, 187 ends changed
    balance: 4034 ends with 8 ps to spare, 1328 hold buffers taken out
    balance: spare worst after: 42.6077 29.1481 11.5461
    balance: kept, 1328 hold buffers taken out; 5 ends short of an aim after routing

and its final summary read 18,712 cells, setup 42.6 ps and hold 11.5 ps
with the layout's own timing, SLVT 9.9% of the final cells.
``make vmul_top-hold-buffers HOLD_STAGE=6_final`` counts 2,446 hold
buffers, 2,167 of them at the staging registers, 5 on shift paths, 120 on
``out_res`` and 154 elsewhere; sign-off's power gives them 1.66 mW.

The last lines of the tile's report::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_ops_per_cycle=1 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=6 synth_cells=24345 die_area_um2=7430 core_area_um2=7241 cell_area_um2=4005.5 wire_length_um=1.5218e+05 power_mw=21.012 period_ns=0.943 setup_slack_ns=0.021415 hold_slack_ns=0.008425 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

And of the top's::

    PASS  drc          3 of 3 items passed, 1269 s
            note: the deck ran on 166 of the die's 828 windows; --seed draws others
            note: 325778 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8125 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2518.5 wire_length_um=3.4218e+05 power_mw=188.3 period_ns=0.943 setup_slack_ns=0.039007 hold_slack_ns=0.010857 timed_endpoints=16697 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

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
       clock gates, 15 of them spare, and 15 spare flops
   * - Flat timing, ``func`` and ``shift``
     - setup 30.1 ps at SS, hold 26.1 ps at SS and 8.8 ps at FF, 1,712
       staging-to-tile paths with hold 82.5 ps at SS and 21.0 ps at FF
   * - IR sum at 1.25 times power, both levels added
     - VDD top 0.86%, tile 0.20%, sum 1.07%; VSS top 1.10%, tile 0.22%,
       sum 1.31%; against 3%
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

Afterwards ``make hot-spots HOT_SPOTS_RUN=make_signoff_10``,
``make ir-sum IR_PICTURES=doc IR_SUM_RUN=make_signoff_10`` and
``make pictures`` in the same checkout drew the maps and layout pictures
in ``doc/``::

    hot_spots: VDD: peak 0.163% at clkbuf_leaf_3__03580_ (58.97, 1.35), median 0.022%, 7 hot spots of bins at 70% of the peak or more
    hot_spots: VSS: peak 0.174% at clkbuf_leaf_3__03580_ (58.97, 1.62), median 0.022%, 9 hot spots of bins at 70% of the peak or more
    hot_spots: VDD: peak 0.690% at rebuffer6766 (390.31, 98.01), median 0.429%, 19 hot spots of bins at 70% of the peak or more
    hot_spots: VSS: peak 0.876% at g_lane[3].u_tile (397.22, 132.04), median 0.488%, 23 hot spots of bins at 70% of the peak or more

The first two lines are the tile's, as in make_signoff_8: its peaks on both
rails lie at the leaf clock buffers of the R1 registers' gated clock in the
first row, where release 1.0's VDD peak already lay (0.141%); the R1
registers give 36 to 45% of the power under each of these spots, and no
spare cell lies in them. Why they rose by 0.02 to 0.04 points was not
traced further. The top's VDD peak lies at a repair buffer over the east
staging registers (0.690%, 0.694% in release 1.0), and its VSS peak at lane
3's supply pins (0.876%, 0.874% in release 1.0).
