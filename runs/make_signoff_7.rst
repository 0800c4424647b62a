make_signoff_7: release 1.0, both levels signed off under the release bars
==========================================================================

A fresh clone of commit bcc963d with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in 93
minutes (06:38 to 08:11). It rebuilt both levels and their hand-off
folders, ran the tile's whole sign-off and then the top's, both under the
release bars and against the rows of make_signoff_6, and then the
project's own checks. The flow gave the layouts of make_signoff_6 again
(the same SHA-1 sums of both levels' ``6_final.odb``). Both levels signed
off, every own check passed, and the make exited without an error. This
is release 1.0.

The last lines of the tile's report::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_ops_per_cycle=1 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=6 synth_cells=24345 die_area_um2=7430 core_area_um2=7241 cell_area_um2=4015.7 wire_length_um=1.5266e+05 power_mw=21.02 period_ns=0.943 setup_slack_ns=0.017528 hold_slack_ns=0.007947 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

And of the top's::

    PASS  drc          3 of 3 items passed, 3148 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8117 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2479 wire_length_um=3.3835e+05 power_mw=188.12 period_ns=0.943 setup_slack_ns=0.036794 hold_slack_ns=0.008711 timed_endpoints=16727 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals make_signoff_6's: drop 0.141% and 0.874% at 1.0
times power, power 21.02 and 188.12 mW, hold at SS 14.9 and 28.4 ps.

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
     - setup 22.2 ps at SS, hold 23.7 ps at SS and 8.0 ps at FF,
       parasitics on every driver with a load
   * - IR sum at 1.25 times power, both levels added
     - VDD top 0.87%, tile 0.18%, sum 1.04%; VSS top 1.09%, tile 0.17%,
       sum 1.26%; against 3%
   * - Floorplan and scan (``check-floorplan``)
     - 24 passed, 0 failed
   * - Threshold mix (``vt-share``)
     - 2 passed, 0 failed

A clean clone of the same commit passed ``.ci/run`` with an empty home
folder in 24 minutes (1,421 s), alongside this run.
