tile_place_11: the outline at RTL freeze
========================================

The RTL of commit 98a1bc4 registers the clock-gate override inside the
tile (``gate_force``), so synthesis ran again, and the tile was placed on
the outline that is now fixed: 105.84 x 70.2 um. It keeps the rules of the
trial outline. The height is 260 rows, an even number, and thirteen
periods of the 5.4 um M6 strap pitch. The width is 1960 sites and 245
steps of 0.432 um, so the pins stay on the M5 tracks and the top's M7
crossings keep their x in every copy. The ratio is 1.51:1.

The run was ``make vmul_tile-place`` with the new ``DIE_AREA`` and
``CORE_AREA`` in ``flow/tile/config.mk``. The new netlist has 24,345 cells
and 3,569 registers, 20 cells and one register more than that of
tile_place_4, and lands at 52.7% on this outline, inside the 52 +/- 1%
that the outline was chosen for, so no other size was tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_10
     - tile_place_11
   * - Outline
     - 97.2 x 64.8 um
     - 105.84 x 70.2 um
   * - Utilization (cells and taps over the core)
     - 62.5%
     - 52.7%
   * - Placed cells, no taps
     - 26502
     - 26352
   * - Cell area
     - 3804.9 um2
     - 3787.2 um2
   * - Setup WNS and TNS, ideal clocks
     - 25.7 ps, 0
     - 23.2 ps, 0
   * - LVT, RVT, SLVT
     - 5103, 20248, 1151 (4.3%)
     - 4778, 20731, 843 (3.2%)
   * - M6 bands
     - 12 of 28 tracks
     - 13 of 28 tracks, 364 of 1097
   * - Scan chains
     - 4 of 892
     - 4 of 892, 892, 892, 893

The pins (289 on the south edge), bands, taps and chains came from the same
scripts without a change. The sign-off power sources in
``signoff/vmul_tile.toml`` now follow the wider tile: 20 VDD and 20 VSS
crossings on each of the 13 strap pairs, VDD from x = 1.944 um and VSS
from 4.536 um every 5.184 um. The timing at this stage is with both
corners loaded, which the flow does from now on (tile_route_1).

Open: the cluster's column pitch must grow for this tile. The least pitch
that leaves a 4.8 um channel is 22 same-rail pitches (114.048 um, 8.2 um
channels), which widens the cluster to about 452 um. The plan and the
integration notes still give the trial outline, and the floorplan check
was not run, because the top has no placed layout on this outline yet.
