make_signoff_12: the release bars on the head after release 1.1
===============================================================

Later commits add the trial metal-only changes, a ``[vars]`` entry for the
layout folder in both levels' sign-off configurations, and the top's
extended four-state reset check to the make flow. To see that the head
still builds release 1.1's layouts and signs them off, a fresh clone of
dc38bf6 with an empty build folder and an empty HOME ran ``make signoff
THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` in 38 minutes (19:41 to
20:19 by the machine's clock). make exited with 0. The run was not given
``--record``, so ``runs/signoff.csv`` keeps make_signoff_10's rows.

Both levels' final DEFs have the same SHA-256 sums as make_signoff_11's
(``6562d12f...`` for the tile, ``f8862738...`` for the top), so the
release's layouts were rebuilt unchanged. The last lines of each level::

    figures: ... power_mw=21.012 period_ns=0.943 setup_slack_ns=0.021415 hold_slack_ns=0.008425 ...
    SIGNOFF PASS vmul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    figures: ... power_mw=188.3 period_ns=0.943 setup_slack_ns=0.039007 hold_slack_ns=0.010857 ...
    SIGNOFF PASS vmul_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 4 tile chains and 37 cluster chains, 0 wrong, 0 unknown
   * - Four-state reset
     - tile on 2 netlists; top on 3 netlists (synthesized, placed, final)
       with 39 registers, 37 clock gates (12 spare) and 12 spare flops
       probed, the first whole run with the top's probes (xcheck_3)
   * - Flat timing
     - setup 30.1 ps at SS, hold 26.1 ps at SS and 8.8 ps at FF, in func
       and shift
   * - IR sum at 1.25x
     - 1.07% VDD, 1.31% VSS against 3%
   * - Floorplan and scan check
     - 28 passed, 0 failed; its spare-cell fault failed as it must and
       named ``spare_0_bufx2_0/Y`` and ``spare_0_bufx4f_0/A``
   * - Threshold mix
     - 2 passed, 0 failed
