make_signoff_2: make signoff from a clean checkout, both levels signed off
==========================================================================

A fresh clone of commit 0aa0b17 with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in 79
minutes (18:13 to 19:32): the build of both levels and their hand-off
folders, the tile's whole sign-off, then the top's, then the project's own
checks. This is the layout of top_signoff_4 (the tile of tile_pins_1, the
top of top_clock_1 with the tile's cuts in its abstract); 0aa0b17 only
emptied ``signoff/pending``, since ``make signoff`` now runs the tile whole
before the top. Both levels signed off and every own check passed; the make
exited 0.

The last lines of the tile's report::

    PASS  mutants      2 of 2 items passed, 864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_ops_per_cycle=1 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=6 synth_cells=24345 die_area_um2=7430 core_area_um2=7241 cell_area_um2=3990.7 wire_length_um=1.4922e+05 power_mw=20.99 period_ns=0.943 setup_slack_ns=0.014189 hold_slack_ns=0.007152 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

And of the top's::

    PASS  mutants      3 of 3 items passed, 1775 s
    PASS  drc          3 of 3 items passed, 3300 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8102 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2581.4 wire_length_um=3.4021e+05 power_mw=188.64 period_ns=0.943 setup_slack_ns=0.02656 hold_slack_ns=0.005807 timed_endpoints=16851 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``vmul_tile-scan-sim``, ``vmul_top-scan-sim``)
     - PASS, 4 tile chains and 37 cluster chains shifted on the final
       netlists
   * - Four-state reset (``vmul_tile-xcheck``, ``vmul_top-xcheck``)
     - PASS on 2 netlists at each level
   * - Flat timing, ``func`` and ``shift``
     - setup 2.1 ps at SS (register to register 32.7 ps), hold 21.1 ps at
       SS and 7.3 ps at FF, 3,552 hold buffers, nothing passed by
   * - IR sum at 1.25 times power, both levels added
     - VDD top 1.13%, tile 0.33%, sum 1.46%; VSS top 1.21%, tile 0.32%,
       sum 1.53%; against 3%
   * - Floorplan and scan (``check-floorplan``)
     - 24 passed, 0 failed
   * - Threshold mix (``vt-share``)
     - SLVT 4.1% of the tile's placed cells, 2.1% of the top's; 2 passed

The top's drop now counts the tiles
-----------------------------------

In this run the top's ``levels`` check found the tile's whole run, and the
top's power and drop then counted the eight tiles' power-virus power at
their supply pins: 188.64 mW in place of the top's own 20.73 mW of
top_signoff_4, where the tile's run had been emptied. The top's drop at
1.0 times power rose from 0.47% (make_signoff_1) to 0.97%, and the IR sum
at 1.25 times from 0.92% to 1.53%. The figures of make_signoff_1 and
top_signoff_4 left the tiles' current out of the top's grid, and are
superseded by these. ``scripts/hot_spots.py`` on this run's maps::

    hot_spots: VDD: peak 0.903% at hold17169 (449.74, 98.01), median 0.548%, 10 hot spots of bins at 70% of the peak or more
    hot_spots: VDD spot 1: x 407.7 to 450.9, y 75.6 to 99.9 um (103 bins), peak 0.903% = 1.65 x median at hold17169 (u_stage), power density 6.02 x mean, 9% over the trees, 14 clock cells; power under it: u_stage 46%, vmul_top (other) 24%, u_reduce 12%, u_writeback 9%
    hot_spots: VDD spot 3: x 226.8 to 291.6, y 75.6 to 99.9 um (112 bins), peak 0.833% = 1.52 x median at rebuffer6622 (vmul_top (other)), power density 14.48 x mean, 29% over the trees, 57 clock cells; power under it: u_reduce 40%, u_stage 20%, vmul_top (other) 15%, clock tree 12%
    hot_spots: VSS: peak 0.969% at g_lane[2].u_tile (283.18, 132.81), median 0.549%, 13 hot spots of bins at 70% of the peak or more

The top's worst VDD drop lies at the spine's east end, 45 um beyond the
last bump column, and its worst VSS drop at the supply pins of the tiles;
the middle of the spine comes next. ir_hotspots_2 takes these on.

The rows in ``runs/signoff.csv`` from this run differ from those of
top_signoff_4 only in the top's ``power_mw``.
