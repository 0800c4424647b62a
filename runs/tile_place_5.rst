tile_place_5: the two trees kept as modules
===========================================

The two compression trees (``vmul_tree``, low and high multiplier halves)
were kept as modules in synthesis, each built in place with the times of
the whole tile, to see whether a tree built apart times better than the
flat tile of tile_place_4. RTL, outline and settings were those of
tile_place_4; the run was ``make vmul_tile-place
vmul_tile_KEEP_MODULES=vmul_tree`` into a scratch build folder.

Result
------

Synthesis grew by a quarter, because logic no longer merges across the
tree boundary, and the placed tile gained only 2.3 ps. The hierarchy stays
flat (``vmul_tile_KEEP_MODULES`` empty).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_4 (flat)
     - tile_place_5 (trees kept)
   * - Synthesized cells
     - 24325
     - 30250
   * - Synthesized area
     - 3372.8 um2
     - 4104.4 um2
   * - Placed cells (no taps)
     - 26427
     - 35233
   * - Cell area
     - 3789.0 um2
     - 4533.8 um2
   * - Utilization
     - 62.3%
     - 74.4%
   * - Setup WNS and TNS
     - 21.6 ps, 0
     - 23.9 ps, 0
   * - SLVT share
     - 3.4%
     - 3.7%

Only the trees were tried; the partial products and the merge were not.
