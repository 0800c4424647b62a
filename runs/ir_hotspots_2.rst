ir_hotspots_2: the power-virus hot spots of both levels cleared
===============================================================

The hot spots of make_signoff_2 (commit 0aa0b17, both levels signed off)
are the "before" of this record, and the whole runs of make_signoff_3 are
the "after". make_signoff_2 was the first whole run of the top to count the
tiles' power in its grid (see make_signoff_2), so its maps, not those of
make_signoff_1, are the ones that were cleared. ``make hot-spots`` names
the spots on a level's sign-off maps with ``scripts/hot_spots.py``
(ir_hotspots_1 describes it); the maps below are drawn on fixed colour
scales, 0 to 0.3% for the tile and 0 to 1.0% for the top, so that the
before and after of a level compare directly.

Before
------

Tile (make_signoff_2)::

    hot_spots: trees: 12803 cells (u_pp 1250, u_tree_hi 5932, u_tree_lo 5621), 49.9% of the power; 90% of them in x 5.8 to 78.2, y 9.4 to 52.9 um; they are the most area in 360 bins of 2.7 um, at 1.51 times the level's mean power density
    hot_spots: VDD: peak 0.263% at FILLER_32_1388 (75.52, 9.45), median 0.051%, 8 hot spots of bins at 70% of the peak or more
    hot_spots: VDD spot 1: x 62.1 to 86.4, y 5.4 to 13.5 um (14 bins), peak 0.263% = 5.15 x median at rebuffer852 (u_pp), power density 3.22 x mean, 43% over the trees, 5 clock cells; power under it: u_pp 36%, R2 registers 21%, u_tree_hi 14%, u_merge 8%
    hot_spots: VDD spot 2: x 45.9 to 56.7, y 16.2 to 24.3 um (6 bins), peak 0.235% = 4.60 x median at FILLER_68_994 (physical), power density 3.05 x mean, 100% over the trees, 1 clock cells; power under it: u_tree_hi 49%, u_pp 42%, clock tree 4%, u_tree_lo 3%
    hot_spots: VDD spot 3: x 21.6 to 27.0, y 24.3 to 29.7 um (4 bins), peak 0.212% = 4.15 x median at _43925_ (u_tree_lo), power density 3.10 x mean, 50% over the trees, 0 clock cells; power under it: u_pp 67%, u_tree_lo 20%, R2 registers 10%, control registers 3%

Top (make_signoff_2)::

    hot_spots: trees: 3627 cells (u_reduce 3627), 23.4% of the power; 90% of them in x 90.3 to 382.5, y 82.6 to 97.7 um; they are the most area in 220 bins of 2.7 um, at 5.91 times the level's mean power density
    hot_spots: VDD: peak 0.903% at hold17169 (449.74, 98.01), median 0.548%, 10 hot spots of bins at 70% of the peak or more
    hot_spots: VDD spot 1: x 407.7 to 450.9, y 75.6 to 99.9 um (103 bins), peak 0.903% = 1.65 x median at hold17169 (u_stage), power density 6.02 x mean, 9% over the trees, 14 clock cells; power under it: u_stage 46%, vmul_top (other) 24%, u_reduce 12%, u_writeback 9%
    hot_spots: VDD spot 3: x 226.8 to 291.6, y 75.6 to 99.9 um (112 bins), peak 0.833% = 1.52 x median at rebuffer6622 (vmul_top (other)), power density 14.48 x mean, 29% over the trees, 57 clock cells; power under it: u_reduce 40%, u_stage 20%, vmul_top (other) 15%, clock tree 12%
    hot_spots: VSS: peak 0.969% at g_lane[2].u_tile (283.18, 132.81), median 0.549%, 13 hot spots of bins at 70% of the peak or more
    hot_spots: VSS spot 1: x 280.8 to 283.5, y 132.3 to 135.0 um (1 bins), peak 0.969% = 1.76 x median at g_lane[2].u_tile (g_lane[2].u_tile), power density 0.00 x mean, 0% over the trees, 0 clock cells; power under it:

A spot of one bin named after a tile (``g_lane[2].u_tile``) is the drop of
the top's grid at that tile's supply pins; the map carries it at the
tile's centre. The tile's worst spots lie in its south rows over the
partial products, the high tree and the R2 registers, and over the middle
of the trees. The top's worst VDD drop lies at the spine's east end, 45 um
beyond the last bump column, over the staging registers of lanes 3 and 7;
the next lies mid spine over the reduction, staging and writeback logic;
the worst VSS drop is at the tiles' supply pins.

Maps: ``ir_hotspots_2_tile_before.png`` and ``ir_hotspots_2_top_before.png``
beside this file.

Fixes
-----

Tile (commit 8eacd11, the settings of ir_hotspots_1 taken onto the tile
with deep pins):

- One more M5 pair between every two straps over the trees' rows (tile
  y = 4.32 to 55.08 um), and one more M6 pair in the free tracks of each
  5.4 um period there, joined to every M5 strap by stacked vias.
- The clock buffers in those rows padded two sites a side at the repair's
  detailed placement (``flow/tile/clock_spread.tcl``).
- ``PLACE_DENSITY`` 0.60 instead of 0.62, which spreads the cells into the
  empty east and north of the outline.
- M5 straps every 2.7 um stay outside the trees' rows. Halving them there
  too would take the M5 tracks on which the pins' wires leave the pin row,
  and the rows above the trees carry a fraction of the trees' current; the
  tile's M5 routing stays a quarter used.

Top (commits 7fa596f and 8b6e407):

- M7 straps at the tiles' 5.184 um pitch over the spine and the channels,
  where every other pair stood before, so that the spine's M6 straps carry
  current at most 2.6 um sideways to an M7 strap.
- ``PLACE_DENSITY`` 0.45 instead of 0.55, which spreads the spine's logic
  over its rows (about a quarter filled).
- The bump columns centred on the cluster's width (x = 26.152 + 50 i in
  place of 7 + 50 i), so that the spine's east end lies 26 um from the last
  column instead of 45 um. Only ``signoff/vmul_top.bumps.toml``, written by
  ``make vmul_top-bumps``, and the integration notes change; the layout
  does not.

Trials
------

Each trial below was judged by ``signoff run ... --only ir,slack`` into a
folder of its own. Until make_signoff_2 these partial runs of the top found
no whole run of the tile beside them, so their drop counts the top's own
cells only (about 20 mW): they rank the spine's own hot spot, not the
tiles' share.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Route
     - Setup at SS
     - Hold at FF
     - Drop of the top's own cells, VDD / VSS
   * - before: old tile, M7 every other pair, density 0.55 (make_signoff_1)
     - clean
     - 25.3 ps
     - 5.9 ps
     - 0.473% / 0.480%
   * - new tile, M7 every other pair, density 0.55
     - clean
     - 20.8 ps
     - 5.7 ps
     - 0.520% / 0.536%
   * - old tile, M7 at the tiles' pitch, density 0.55
     - clean
     - 35.8 ps
     - 6.1 ps
     - 0.423% / 0.411%
   * - new tile, M7 at the tiles' pitch, density 0.55
     - 3 shorts on M7 over a tile row left by detailed routing; the
       extraction then stopped on 6 nets touching others
     - not reached
     - not reached
     - not reached
   * - new tile, M7 at the tiles' pitch, density 0.45 (taken)
     - clean
     - 52.0 ps
     - 3.9 ps
     - 0.420% / 0.392%
   * - the same, density 0.40
     - clean
     - 0.3 ps in the layout's own timing; not signed off
     -
     -
   * - the same at 0.45, hold margin 7 ps instead of 5 ps
     - clean
     - 2.3 ps in the layout's own timing; not signed off
     -
     -

The bump offset was tried on make_signoff_2's layout with the tiles' power
counted (``--only ir``, same folder rules): the top's VDD peak fell from
0.903% to 0.814% and its median from 0.548% to 0.483%, and the east-end
spot was gone; the VSS peak at the tiles' supply stayed at 0.979%.

A routed repair aimed at 20 ps of setup on the tile (``-setup_margin``)
gave 11.9 ps of setup and 4.7 ps of hold at SS instead of 10.9 and 6.2,
and was not kept.

After
-----

The whole runs of make_signoff_3 and make_signoff_4 (the release run, the
same layout with the tile fed at its tree pairs too) are the "after".

Tile (make_signoff_4)::

    hot_spots: trees: 12884 cells (u_pp 1460, u_tree_hi 5848, u_tree_lo 5576), 49.3% of the power; 90% of them in x 4.4 to 79.1, y 10.0 to 54.5 um; they are the most area in 373 bins of 2.7 um, at 1.49 times the level's mean power density
    hot_spots: VDD: peak 0.141% at clkbuf_leaf_1__03580_ (23.54, 1.89), median 0.022%, 17 hot spots of bins at 70% of the peak or more
    hot_spots: VDD spot 1: x 21.6 to 27.0, y 0.0 to 2.7 um (2 bins), peak 0.141% = 6.27 x median at clkbuf_leaf_1__03580_ (clock tree), power density 1.54 x mean, 0% over the trees, 1 clock cells; power under it: R1 registers 49%, ports 29%, clock tree 21%, vmul_tile (other) 1%
    hot_spots: VDD spot 2: x 62.1 to 83.7, y 0.0 to 10.8 um (11 bins), peak 0.136% = 6.06 x median at rebuffer707 (u_pp), power density 2.92 x mean, 36% over the trees, 3 clock cells; power under it: u_pp 39%, R2 registers 18%, u_tree_hi 13%, clock tree 8%
    hot_spots: VSS: peak 0.134% at r2_two[20]$_DFF_P_ (66.26, 7.56), median 0.023%, 20 hot spots of bins at 70% of the peak or more
    hot_spots: VSS spot 1: x 62.1 to 81.0, y 0.0 to 10.8 um (12 bins), peak 0.134% = 5.95 x median at r2_two[20]$_DFF_P_ (R2 registers), power density 2.96 x mean, 33% over the trees, 5 clock cells; power under it: u_pp 38%, R2 registers 23%, u_tree_hi 12%, clock tree 9%

Top (make_signoff_3)::

    hot_spots: VDD: peak 0.680% at g_lane[7].u_tile (397.22, 42.51), median 0.426%, 14 hot spots of bins at 70% of the peak or more
    hot_spots: VDD spot 2: x 342.9 to 413.1, y 86.4 to 99.9 um (105 bins), peak 0.674% = 1.58 x median at clkbuf_leaf_3__03492_ (clock tree), power density 11.08 x mean, 5% over the trees, 43 clock cells; power under it: u_stage 36%, vmul_top (other) 21%, u_reduce 18%, clock tree 14%
    hot_spots: VSS: peak 0.869% at g_lane[3].u_tile (397.22, 132.04), median 0.487%, 21 hot spots of bins at 70% of the peak or more
    hot_spots: VSS spot 1: x 396.9 to 399.6, y 129.6 to 132.3 um (1 bins), peak 0.869% = 1.79 x median at g_lane[3].u_tile (g_lane[3].u_tile), power density 0.00 x mean, 0% over the trees, 0 clock cells; power under it:

In the tile no bin over the trees comes near the old peak: the drop there
is at most 0.136%, against 0.263% before, and no bin of the new map
reaches 70% of the old peak (0.184%). The spots that the script now names,
at 70% of the new, lower peak, lie mostly in the pin row, over the R1
registers, the port buffers and the leaf clock buffers of the first
stage, where the extra straps stop so that the pins' wires keep their M5
tracks. In the top the east-end spot is gone and the spine's worst VDD
drop fell from 0.903% to 0.674%; the worst drop of each rail is now the
top's grid at the supply pins of the tiles in the outer columns, on VSS
0.869% at 1.8 times the median. That drop is in the top's M7 to M9 path
to the tiles and was not taken further.

Maps: ``ir_hotspots_2_tile_after.png`` and ``ir_hotspots_2_top_after.png``
beside this file, on the scales of the "before" maps, and
``doc/ir_hotspots_tile.png`` and ``doc/ir_hotspots_top.png`` on each map's
own scale.

.. list-table:: Before (make_signoff_2) and after (make_signoff_3 and make_signoff_4)
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Peak drop at 1.0 times power, VDD / VSS
     - 0.263% / 0.258%
     - 0.141% / 0.134%
     - 0.903% / 0.969%
     - 0.680% / 0.869%
   * - Median drop, VDD / VSS
     - 0.051% / 0.052%
     - 0.022% / 0.023%
     - 0.548% / 0.549%
     - 0.426% / 0.487%
   * - Setup slack at SS
     - 14.2 ps
     - 10.9 ps
     - 26.6 ps
     - 52.0 ps
   * - Hold slack at SS / FF
     - 10.0 / 7.2 ps
     - 6.2 / 6.7 ps
     - 18.6 / 5.8 ps
     - 10.6 / 3.9 ps
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - Global routing overflow after its repair; detailed routing violations
     - 2 tracks; 0
     - 1 track; 0
     - 190 tracks; 0
     - 107 tracks; 0
   * - DRC deck
     - pass
     - pass
     - pass
     - pass
   * - Power at the power virus
     - 20.99 mW
     - 21.02 mW
     - 188.64 mW
     - 188.20 mW
   * - Cells in the layout's own count (top: hold buffers among them)
     - 28,302
     - 28,696
     - 19,297 (3,552)
     - 18,818 (3,045)
   * - Flat timing: setup at SS, hold at SS / FF
     -
     -
     - 2.1 ps, 21.1 / 7.3 ps
     - 22.2 ps, 8.5 / 4.1 ps

Timing is met everywhere, but not unchanged. The top gained 25 ps of
setup, and flat setup went from 2.1 to 22.2 ps. The tile lost 3.3 ps of
setup and its hold at SS fell from 10.0 to 6.2 ps, and the top's hold at
FF fell from 5.8 to 3.9 ps. The tile's worst setup paths run from the
``in_ctrl`` ports into the R1 registers, whose window between the port
budgets leaves setup and hold together about 17 ps at SS, so the hold
buffers that the repair puts on them decide how it splits; the top's
least hold is on the operand ports into the staging registers at FF,
where the repair aimed at 5 ps on its own extraction and sign-off read
3.9 ps. A higher hold margin at the top (7 ps) left 2.3 ps of setup in
the layout's own timing and was not kept.

Not done: the drop at the tiles' supply pins in the outer columns, the
tile's pin row, and an ECO that would give the tile's setup back by
trading hold buffers on the ``in_ctrl`` paths.
