top_checks_1: the top's own checks on bad inputs
================================================

Each of the project's checks written for the top was run once on an input
made wrong on purpose, from the files of top_place_3, and failed as it
should. None of these inputs is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
     - Exit
   * - check_floorplan
     - the placed DEF with lane 5 turned from MX to R0
     - ``top.tiles: FAIL, lane 5 is FIXED N, wanted fixed FS``
     - 1
   * - check_floorplan
     - a tile abstract whose M6 obstructions miss the tile's bands
     - ``top.m6_reservation: FAIL, ... 0 of the tile's 12 reserved bands are obstructions in its LEF``
     - 1
   * - check_floorplan
     - the tile's sign-off sources on the first M7 pitch (5.856 um)
     - ``tile.ir_sources: FAIL, VDD: 192 sources off the crossings, 216 crossings without one``
     - 1
   * - vt_share
     - the placed DEF with every RVT cell named as its SLVT twin
     - ``vt_share: vmul_top has 83.8% SLVT, over 35%``
     - 1
   * - ir_estimate.tcl
     - sources of one VDD and one VSS bump only
     - ``ir_estimate: FAIL, 82.26% is over the top's 1.90%``
     - 1
   * - bump_sources.tcl
     - the floorplan before the power grid
     - ``bump_sources: no net VDD``
     - 1

check_floorplan on the files of top_place_3 itself fails one item, which
is the tile's and stays open until its outline is fixed::

  check_floorplan: tile.utilization: FAIL, 59.9% of 6125 um2 of rows, aim 52% +-2
  23 passed, 1 failed
