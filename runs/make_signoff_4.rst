make_signoff_4: release 1.0, both levels signed off under the release bars
==========================================================================

A fresh clone of commit bd8a90d with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in 71
minutes (21:06 to 22:17). It rebuilt both levels and their hand-off
folders, ran the tile's whole sign-off and then the top's, both under the
release bars and against the rows that make_signoff_3 wrote on the same
layout, and then the project's own checks. The flow gave the layouts of
make_signoff_3 again, cell for cell. Both levels signed off, every own
check passed, and the make exited 0. This is release 1.0.

The last lines of the tile's report::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_ops_per_cycle=1 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=6 synth_cells=24345 die_area_um2=7430 core_area_um2=7241 cell_area_um2=4014.9 wire_length_um=1.5266e+05 power_mw=21.019 period_ns=0.943 setup_slack_ns=0.010943 hold_slack_ns=0.006176 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

And of the top's::

    PASS  drc          3 of 3 items passed, 2800 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8122 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2531.7 wire_length_um=3.4041e+05 power_mw=188.2 period_ns=0.943 setup_slack_ns=0.051992 hold_slack_ns=0.003911 timed_endpoints=16775 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's drop, now fed at the crossings with its tree pairs too, is
0.141% on VDD and 0.134% on VSS at 1.0 times power, against 0.153% and
0.150% in make_signoff_3, where only the pairs that reach its edges were
fed. The top's drop is 0.68% on VDD and 0.87% on VSS, as in make_signoff_3.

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
     - setup 22.2 ps at SS, hold 8.5 ps at SS and 4.1 ps at FF (register to
       register 23.7 and 8.0 ps), 3,045 hold buffers, nothing passed by
   * - IR sum at 1.25 times power, both levels added
     - VDD top 0.85%, tile 0.18%, sum 1.03%; VSS top 1.09%, tile 0.17%,
       sum 1.25%; against 3%
   * - Floorplan and scan (``check-floorplan``)
     - 24 passed, 0 failed
   * - Threshold mix (``vt-share``)
     - 2 passed, 0 failed

Afterwards ``make ir-sum IR_PICTURES=doc IR_SUM_RUN=make_signoff_4`` and
``make hot-spots HOT_SPOTS_RUN=make_signoff_4`` in the same checkout drew
the maps in ``doc/``.

A clean clone of the same commit passed ``.ci/run`` with an empty home
folder in 23 minutes, alongside this run.
