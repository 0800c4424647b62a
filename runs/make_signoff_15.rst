make_signoff_15: release 1.2's layouts with flat timing judged
==============================================================

A fresh clone of 946568b in ``/work/r15``, with an empty build folder and
an empty HOME, ran ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--release`` in 32 minutes (16:19 to 16:51 by the machine's
clock), and make exited with 0. 946568b differs from release 1.2
(bbb6755) in documents, run records and the flat timing check, which now
fails on its figures and whose fault run is one of the own checks
(flat_check_1). No RTL, constraint or layout script changed.

The final DEFs from the flow have make_signoff_14's SHA-256 sums: the
tile ``6562d12f...``, release 1.1's top ``f8862738...`` and release 1.2's
changed top ``fc2dd120...``. The last lines of each level::

    figures: ... power_mw=21.012 period_ns=0.943 setup_slack_ns=0.021415 hold_slack_ns=0.008425 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 53 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=8137 ... power_mw=188.3 period_ns=0.943 setup_slack_ns=0.038982 hold_slack_ns=0.010857 timed_endpoints=16701 exceptions=6 excepted_endpoints=300 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed:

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
     - ``PASS`` in ``func`` and ``shift``: setup 30.1 ps at SS, hold
       26.1 ps at SS and 8.8 ps at FF, staging-to-tile hold 21.0 ps at FF
       with no path failing
   * - Flat timing fault
     - the fault copy failed in both modes and all 15 listed figures were
       named
   * - IR sum at 1.25x
     - 1.07% VDD (top 0.86%, tile 0.20%), 1.31% VSS (top 1.10%, tile
       0.22%) against 3%
   * - Floorplan and scan
     - 29 items on the changed top with ``top.metal_edits`` (39 listed
       pins); its fault and the tile's spare fault failed and named the
       planted pins
   * - Threshold mix
     - SLVT 7.4% tile (placed), 10.0% top (final)

``scripts/run_figures.py --top-change eco`` read the run's figures into
``runs/make_signoff_15_figures.json``, which equals
``make_signoff_14_figures.json`` but for the run's name.

Beside it
---------

A clean-clone run of ``.ci/run`` on 946568b with an empty HOME passed in
12.5 minutes.

An earlier clone of 946568b under ``/var/cache`` ran the same command in
33 minutes with the same DEF sums, verdicts and own checks, but sign-off
found its ``lock`` check not applicable in that folder, so the tile passed
27 checks and the top 30. That is why the run above was made.

In the same earlier clone, ``make vmul_tile-metal-trial
vmul_top-metal-trial`` then ran both trial changes on the released
databases in under a minute. Each took its two spare inverters, routed 4
nets again with 0 router markers and 0 antenna violations, and its
rewired data pin kept the slack that metal_trial_1 and metal_trial_2
recorded: the top's ``u_scoreboard.meta_vd[4][0]`` went from 741.6 to
708.4 ps of setup at SS, and the tile's ``r3_ctrl[10]`` from 749.6 to
710.3 ps. Their sign-off runs were not made again.
