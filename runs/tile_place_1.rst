tile_place_1 and tile_place_2: first placements of the lane tile
================================================================

The tile was synthesized flat at the slow corner and placed on the trial
outline of 97.2 x 64.8 um with ``make vmul_tile-place`` (five threads).
tile_place_1 used RTL d4c350b, tile_place_2 RTL 4988a80, which shortened
the E2 control fan-out and the accumulate loop.

Cause
-----

tile_place_1 met the clock with 33.8 ps, but its worst path ran through
cells that the platform bars to ease routing congestion::

  _26677_/Y (NOR2xp33_ASAP7_75t_SL)
  _27046_/Y (XNOR2xp5_ASAP7_75t_SL)
  _27294_/Y (INVxp67_ASAP7_75t_SL)
  rebuffer3075/Y (HB1xp67_ASAP7_75t_SL)

Synthesis had used none of them. The stock floorplan and detailed
placement steps set no barred cells, so the repair in the floorplan step
and the setup repair in the detailed placement hook could choose any cell.

Fix
---

``flow/scripts/dont_use.tcl`` bars the level's list, and is sourced before
the floorplan's repair and at the head of the placement repair. In
tile_place_2 no barred cell is left. The RTL changed between the two runs,
so the slack moved for both reasons.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_1
     - tile_place_2
   * - Synthesized cells
     - 22361
     - 22573
   * - Placed cells (no taps)
     - 24482
     - 24755
   * - Cell area
     - 3637.9 um2
     - 3644.1 um2
   * - Utilization
     - 59.8%
     - 59.9%
   * - Setup WNS and TNS
     - 33.8 ps, 0
     - 19.6 ps, 0
   * - SLVT share
     - 4.2%
     - 3.6%
   * - Barred cells
     - on the worst path
     - 0

Hold, routing and the scan shift were not run.
