make_signoff_14: release 1.2 under the release bars
===================================================

A fresh clone of bbb6755, the release 1.2 commit, with an empty build
folder and an empty HOME ran ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--release`` in 31 minutes (22:17 to 22:48 by the machine's
clock), and make exited with 0. bbb6755 differs from make_signoff_13's
b6fdc56 only in ``runs/signoff.csv`` and a run record.

The tile's and release 1.1's top final DEFs have the same SHA-256 sums as
make_signoff_11's and make_signoff_13's (``6562d12f...``, ``f8862738...``),
and the changed top's equals make_signoff_13's (``fc2dd120...``). The last
lines of each level::

    figures: ... power_mw=21.012 period_ns=0.943 setup_slack_ns=0.021415 hold_slack_ns=0.008425 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  frozen       9 of 9 items passed, 58 s
            note: netlist: frozen.except allows 15 changes
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  rtl          6 of 6 items passed, 214 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=8137 ... power_mw=188.3 period_ns=0.943 setup_slack_ns=0.038982 hold_slack_ns=0.010857 timed_endpoints=16701 exceptions=6 excepted_endpoints=300 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed, with the same results as make_signoff_13:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 4 tile chains; 37 chains of the changed top, chain 0 at 717 flops
       and inverting; the fault copy failed and both spares were named
   * - Four-state reset
     - tile on 2 netlists; changed top in 4 runs (final and synthesized,
       each usual and held)
   * - Flat timing
     - setup 30.1 ps at SS, hold 26.1 ps at SS and 8.8 ps at FF, in func
       and shift
   * - IR sum at 1.25x
     - 1.07% VDD (top 0.86%, tile 0.20%), 1.31% VSS (top 1.10%, tile
       0.22%) against 3%
   * - Floorplan and scan
     - 29 items on the changed top with ``top.metal_edits`` (39 listed
       pins); its fault and the tile's spare fault failed and named the
       planted pins
   * - Threshold mix
     - SLVT 7.4% tile (placed), 10.0% top (final)

A clean-clone run of ``.ci/run`` on bbb6755 with an empty HOME, started
beside this run, passed in 12 minutes. ``runs/release_1_2.rst`` compares
the run's figures with release 1.1's, and
``runs/make_signoff_14_figures.json`` holds them, written by
``scripts/run_figures.py --top-change eco``.
