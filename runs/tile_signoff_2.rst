tile_signoff_2: the whole sign-off after the fixes
==================================================

``signoff run signoff/vmul_tile.toml --out build/signoff-tile-full-2 -j 5
--record`` ran every check on the layout of tile_ir_2 (M5 straps every
2.7 um, buffered scan outputs) in 24 minutes. Every check of the design
passed. The run failed only on its own record, because the pending row
for the record was still there::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vmul_tile:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vmul_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The row was removed and ``runs/signoff.csv`` committed. A third whole run
on the same layout, ``signoff run signoff/vmul_tile.toml --out
build/signoff-tile-full -j 5``, held the figures to that record and gave
the tile's first pass::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vmul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_signoff_1
     - tile_signoff_2
   * - Setup slack, SS
     - 22.0 ps
     - 20.2 ps
   * - Hold slack, SS, TT, FF
     - 5.7, 6.4, 6.3 ps
     - 8.8, 8.2, 7.2 ps
   * - Drop VDD, VSS
     - 0.472%, 0.501%
     - 0.254%, 0.250%
   * - Ports without a buffer
     - 4
     - 0
   * - Mean clock latency SS, TT, FF
     - 227.7, 159.0, 120.9 ps
     - 227.8, 157.6, 118.8 ps
   * - Register skew, port skew
     - 14.3, 6.9 ps
     - 15.4, 6.2 ps
   * - Cells, cell area, utilization
     - 28634, 4001.2 um2, 55.7%
     - 28323, 3990.6 um2, 55.5%
   * - Power-virus power, TT
     - 20.55 mW
     - 21.07 mW
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0

The worst setup path runs from ``in_ctrl[16]`` to its input register and
the worst hold at SS from ``in_ctrl[19]``. At FF it is the shift path from
``r2_neg[0]`` to ``r2_neg[1]``. DRC ran the flow's deck on 36 of the 88
windows (20,471 markers in the ten rules that stock blocks break too, none
in any other).

Open: the five mutant survivors around ``gate_force`` are as in
tile_signoff_1. Flat timing with the top and the top's own use of these
views are not checked here.
