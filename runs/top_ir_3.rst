top_ir_3: power-virus drop of both levels, added per rail
========================================================

The drop of each level was taken at its power-virus power and scaled to
1.25 times that power, and the two levels' worst drops were added per
rail against the specification's 3%. ``make vmul_top-ir`` estimated the
top on the routed layout of top_route_2, and ``make ir-sum`` added the
levels and drew the maps.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Source of the power
     - Source of the map
   * - Tile
     - 21.07 mW
     - sign-off's ``power_mw`` of the tile's second whole run (its workload)
     - sign-off's ``ir`` of that run, fed at the top's M7 crossings
   * - Top's own cells
     - 21.72 mW
     - estimate without vectors (``virus_power.tcl``, every net at half
       activity, the operands at full), as no sign-off power of the top
       exists yet
     - ``ir_estimate.tcl`` from the 36 bumps, the tiles as sinks of 21.07 mW
   * - Cluster
     - 190.3 mW
     -
     -

::

  ir_sum: VDD top 1.47% (at g_lane\[3\].u_tile), tile 0.32% (at clkbuf_0__03579_), sum 1.79% against 3.0%: PASS
  ir_sum: VSS top 1.36% (at _13288_), tile 0.31% (at clkbuf_leaf_6__03579_), sum 1.67% against 3.0%: PASS

The sum adds each level's worst pin, wherever it lies. The top's drop at
the tiles' supply alone is 1.47% on VDD and 1.19% on VSS, at the east
tiles of both rows, which give 1.79% and 1.50% with the tile's own. The
maps are ``ir_top.png`` and ``ir_tile.png`` beside this record, in
percent of the 0.7 V supply at 1.25 times power.

.. list-table::
   :header-rows: 1

   * - Rail, at 1.25 times power
     - Top
     - Tile
     - Sum
     - Limit
   * - VDD
     - 1.47%
     - 0.32%
     - 1.79%
     - 3%
   * - VSS
     - 1.36%
     - 0.31%
     - 1.67%
     - 3%

Before this run, with the tile's first routed layout (M5 straps every
5.4 um, 20.55 mW), the same sum read 2.03% on VDD and 1.91% on VSS, the
tile alone 0.59% and 0.63%.

Not checked
-----------

The top's map is an estimate: its own cells' power has no workload, and
the analysis models each tile as one sink at the point that the grid
analysis picks, not as its real pins. Sign-off's ``ir`` of the top did
not run (top_signoff_1), because the cluster's workload did not compile.
The ``ir_sum.py`` run with the tile's folder lacking its voltage files
failed as it should (``ir_sum: FAIL, no build/signoff-tile-full/VDD.voltage.csv``).
