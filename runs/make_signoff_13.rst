make_signoff_13: release 1.2 recorded from a clean checkout
===========================================================

A fresh clone of b6fdc56 with an empty build folder and an empty HOME ran
``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in 34
minutes (21:42 to 22:16 by the machine's clock), and make exited with 0.
It built release 1.1's databases, the patched RTL's netlist, release 1.2's
changed top and both hand-off folders, signed off the tile and the changed
top and ran every own check of the changed top.

Release 1.1's final DEFs came out with the same SHA-256 sums as
make_signoff_11's (``6562d12f...`` for the tile, ``f8862738...`` for the
top), so ``make`` still builds the released databases unchanged. The
changed top's final DEF (``fc2dd120...``) equals the one that the change
stage wrote in the working build folder. The last lines of each level::

    figures: ... power_mw=21.012 period_ns=0.943 setup_slack_ns=0.021415 hold_slack_ns=0.008425 timed_endpoints=14422 ...
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    figures: ... synth_cells=8137 ... power_mw=188.3 period_ns=0.943 setup_slack_ns=0.038982 hold_slack_ns=0.010857 timed_endpoints=16701 exceptions=6 excepted_endpoints=300 ...
    SIGNOFF PASS vmul_top: 30 passed; not applicable: antenna, rebuilt, faults, record

``--record`` wrote the rows of ``runs/signoff.csv``. The tile's equal
make_signoff_10's. Five of the top's moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Cause
   * - ``excepted_endpoints``
     - 296
     - 300
     - the new register and ``return_data[3]`` take request fields from
       ``pclk`` under the crossings' delay bound
   * - ``timed_endpoints``
     - 16697
     - 16701
     - the spare flop's D and SI, now driven
   * - ``synth_cells``
     - 8125
     - 8137
     - the patched RTL's netlist
   * - ``wire_length_um``
     - 342176
     - 342294
     - 24 nets routed again
   * - ``setup_slack_ns``
     - 0.039007
     - 0.038982
     - the same path; see below

The top's worst setup path is the same in both releases,
``opnd_a[136]`` to ``u_stage.stage_a[136]``. Its slack fell by 0.025 ps
because the port budgets count from the register whose clock arrival lies
nearest the mean, and with the spare flop's data pin driven that register
is now ``u_writeback.wb_data[333]`` instead of ``wb_data[334]``
(``effective.sdc`` of both runs). No wire of the path changed, so metal
cannot recover it. Hold is unchanged.

The project's own checks all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 4 tile chains, and 37 chains of the changed top with chain 0 at 717
       flops, inverting; the fault copy failed and was named
   * - Four-state reset
     - tile on 2 netlists; changed top in 4 runs (final and synthesized,
       each usual and held)
   * - Flat timing
     - setup 30.1 ps at SS, hold 26.1 ps at SS and 8.8 ps at FF, in func
       and shift
   * - IR sum at 1.25x
     - 1.07% VDD, 1.31% VSS against 3%
   * - Floorplan and scan
     - 29 items on the changed top, ``top.metal_edits`` with 39 listed
       pins; its fault and the tile's spare fault failed as they must
   * - Threshold mix
     - SLVT 7.4% tile, 10.0% top (final, hold buffers included)
