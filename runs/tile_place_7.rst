tile_place_7: an outline for 52% utilization
============================================

With six accumulator entries the placed tile fills 62% of the trial
outline (97.2 x 64.8 um), and the floorplan check of both levels fails the
tile's 52% aim. This run placed the netlist of tile_place_4, with its
budgets, on the smallest outline that keeps 3:2, an even number of rows,
whole periods of the 5.4 um strap pitch and whole 0.432 um steps, and
reaches 52%: 105.84 x 70.2 um (260 rows, 13 periods). It was ``make
vmul_tile-place`` into a scratch build folder with DIE_AREA and CORE_AREA
given on the command line.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_4
     - tile_place_7
   * - Outline
     - 97.2 x 64.8 um
     - 105.84 x 70.2 um
   * - Utilization
     - 62.3%
     - 52.8%
   * - Setup WNS and TNS
     - 21.6 ps, 0
     - 24.2 ps, 0
   * - Cell area
     - 3789.0 um2
     - 3792.0 um2
   * - M6 bands
     - 12 of 28 tracks
     - 13 of 28 tracks

The pins, bands and chains were made by the same scripts without a
change. The outline was not adopted: it needs a tile column pitch of at
least 109.84 um (114.048 um, 22 M7 pitches, gives 8.2 um channels), which
widens the cluster to about 452 um, and the outline is to be fixed at RTL
freeze. A 99.36 x 75.6 um outline fits the present column pitch at 52%
but is 1.31:1.
