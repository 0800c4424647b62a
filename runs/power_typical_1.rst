power_typical_1: power of the current layouts at the benches' random mix
========================================================================

Sign-off's power check ran on the final layouts of make_signoff_5's last
top run (commit ddd10c6, the layouts that the flow rebuilds unchanged at
the release), with each testbench's random run in place of the power
virus. Each run used a configuration under ``build/`` that includes the
level's own and adds ``[power] workload``; the top's also sets
``macro_mw.vmul_tile`` to the tile's figure from the first run, so that
each tile counts at the random mix and not at its own power-virus run.
Both were run with ``--only power`` into folders of their own.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload
     - Operations
     - Power at TT
     - Internal, switching, leakage, clock
   * - Tile
     - ``+test=random +seed=3``
     - 3,000 in 4,689 cycles (64% of cycles)
     - 8.90 mW
     - 4.74, 4.13, 0.03, 1.07 mW
   * - Cluster
     - ``+test=random +seed=1``, tiles at 8.90 mW each
     - 657 in 8,345 cycles (8%), with 36 core resets and 66 APB transfers
     - 76.95 mW: the top's own 5.78 mW and 71.17 mW for the tiles
     - top's own 3.90, 1.84, 0.03, 0.96 mW

The power virus on the same layouts is 21.02 mW a tile and 188.12 mW for
the cluster. Glitch power is left out, as sign-off notes, and the top's
figure is an estimate: sign-off says so, because the tiles' power is the
value given in the configuration. The top's random run issues far less
often than the tile's, so the cluster's figure mixes a sparse top with
busy tiles. No workload traced from a real program has been run, so
neither run is more than a stand-in for a typical workload.
