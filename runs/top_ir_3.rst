top_ir_3: power-virus drop of both levels, added per rail
========================================================

The drop of each level was taken at its power-virus power and scaled to
1.25 times that power, and the two levels' worst drops were added per
rail against the specification's 3%. ``make ir-sum`` took both maps from
sign-off's own ``ir`` (the tile's passing whole run, and top_signoff_3),
each at the power that its workload gave, and drew the maps
``ir_top.png`` and ``ir_tile.png`` beside this record, in percent of the
0.7 V supply at 1.25 times power.

.. list-table::
   :header-rows: 1

   * - Level
     - Power-virus power (sign-off's ``power_mw``)
     - Drop at that power (sign-off's ``ir``)
   * - Tile
     - 21.07 mW
     - 0.25% (fed at the top's M7 crossings)
   * - Cluster, the tiles at 21.07 mW each
     - 191.9 mW
     - 0.99% VDD, 0.98% VSS (from the 36 bumps)

::

  ir_sum: the top's map and power from build/signoff-top-full
  ir_sum: VDD top 1.24% (at clkbuf_leaf_4__03492_), tile 0.32% (at clkbuf_0__03579_), sum 1.55% against 3.0%: PASS
  ir_sum: VSS top 1.23% (at g_lane\[2\].u_tile), tile 0.31% (at clkbuf_leaf_6__03579_), sum 1.54% against 3.0%: PASS

.. list-table::
   :header-rows: 1

   * - Rail, at 1.25 times power
     - Top
     - Tile
     - Sum
     - Limit
   * - VDD
     - 1.24%
     - 0.32%
     - 1.55%
     - 3%
   * - VSS
     - 1.23%
     - 0.31%
     - 1.54%
     - 3%

The sum adds each level's worst pin, wherever it lies. At the tiles'
supply the top's drop is 1.08% on VDD and 1.23% on VSS, which gives 1.40%
and 1.54% with the tile's own. On the layout of top_signoff_2 the sum was
1.47% on VDD and 1.53% on VSS.

The top's own estimate (``make vmul_top-ir``, its cells at 21.72 mW
without vectors, the tiles at 21.07 mW) read 1.18% on VDD and 1.09% on
VSS at 1.0 times, and with the tile's map 1.79% and 1.67% at 1.25 times,
so it errs high.

With the tile's first routed layout (M5 straps every 5.4 um, 20.55 mW)
and the top's estimate, the sum had read 2.03% on VDD and 1.91% on VSS,
the tile alone 0.59% and 0.63%.

Not checked
-----------

Both maps model each tile at the top as one sink at the point that the
grid analysis picks, and the tile alone as fed at its M7 crossings, so
the sum of the two worst pins errs high. Glitch power is not counted.
The ``ir_sum.py`` run with the tile's folder lacking its voltage files
failed as it should (``ir_sum: FAIL, no build/signoff-tile-full/VDD.voltage.csv``).
