ir_hotspots_1: the tile's power-virus hot spots named and cleared
=================================================================

This run was made on the tile before its pins were deepened
(tile_pins_1), from the flow settings of commit b813175, which stand on the
``ir`` branch of the repository and are not taken into the cluster yet:
the cluster's whole sign-off was built on the tile of tile_pins_1 while
this work was under way. The tile's row in ``runs/signoff.csv`` that this run
wrote was not kept. Taking these settings over the deep-pinned tile, with
its own sign-off and the top's, is the next step.

``make THREADS=4 vmul_tile-final vmul_tile-views`` rebuilt the layout of
tile_signoff_2 (28,323 cells, 3,990.6 um2, setup 16.6 ps in the flow), and
``signoff run signoff/vmul_tile.toml --only power,ir,slack,electrical,drc,routing
-j 4 --out build/signoff-base-tile`` read the figures of that run again:
0.254% on VDD and 0.250% on VSS at 21.07 mW, setup 20.2 ps and hold
7.2 ps. This is the "before" of the tables below.

Naming the hot spots
--------------------

``scripts/hot_spots.py`` reads a level's two drop maps from sign-off
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), its DEF and, where
sign-off measured it, the power of each instance (``power/instances.tsv``).
It cuts the die into 2.7 um bins and calls a group of touching bins a hot
spot where the worst pin of each bin reaches 70% of the rail's peak. For
each it gives the box, the peak against the rail's median, the power
density against the level's mean and the units whose power lies under it.
The tile is synthesized flat, so only its registers keep their RTL names.
A cell is given to the unit of the registers whose fan-in it feeds
(``scripts/hot_spot_units.toml`` maps the stage registers of
``vmul_tile.sv`` to ``u_booth``, ``u_pp``, ``u_tree_lo``, ``u_tree_hi``,
``u_merge``, ``u_acc`` and ``u_final``). The partial products are told
from the trees by depth, as the first two logic levels after R2, which is
an estimate. The trees' region is taken from the placed cells of
``u_pp``, ``u_tree_lo`` and ``u_tree_hi``, both as the bins where they
hold most of the cell area and as the box of 90% of them.

On the base layout::

  hot_spots: trees: 12731 cells (u_pp 1589, u_tree_hi 5731, u_tree_lo 5411), 48.0% of the power; 90% of them in x 5.5 to 78.4, y 9.7 to 52.6 um; they are the most area in 352 bins of 2.7 um, at 1.54 times the level's mean power density
  hot_spots: VDD: peak 0.254% at clkbuf_0__03579_ (46.22, 11.07), median 0.052%, 8 hot spots of bins at 70% of the peak or more
  hot_spots: VSS: peak 0.250% at clkbuf_leaf_6__03579_ (70.42, 7.02), median 0.053%, 7 hot spots of bins at 70% of the peak or more
  hot_spots: hot spots of both rails span y 5.40 to 32.40 um, x 16.2 to 81.0 um

The worst three of each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Where (um)
     - Peak, times the median
     - Power density, times the mean
     - Power under it
     - Worst pin
   * - VDD
     - x 43.2 to 51.3, y 8.1 to 16.2
     - 0.254%, 4.9
     - 2.8
     - ``u_tree_hi`` 43%, ``u_pp`` 25%, clock tree 21%
     - ``clkbuf_0__03579_``
   * - VDD
     - x 67.5 to 81.0, y 5.4 to 10.8
     - 0.234%, 4.5
     - 3.3
     - R2 registers 43%, ``u_pp`` 24%, clock tree 9%
     - ``clkbuf_leaf_7__03579_``
   * - VDD
     - x 43.2 to 67.5, y 16.2 to 24.3
     - 0.223%, 4.3
     - 2.9
     - ``u_pp`` 51%, ``u_tree_hi`` 40%, clock tree 6%
     - ``clkbuf_0_clk``
   * - VSS
     - x 64.8 to 81.0, y 5.4 to 10.8
     - 0.250%, 4.7
     - 3.3
     - R2 registers 49%, ``u_pp`` 22%, ``u_tree_hi`` 7%
     - ``clkbuf_leaf_6__03579_``
   * - VSS
     - x 48.6 to 70.2, y 16.2 to 24.3
     - 0.219%, 4.1
     - 2.4
     - ``u_pp`` 50%, ``u_tree_hi`` 40%, clock tree 5%
     - a filler beside the trees
   * - VSS
     - x 43.2 to 48.6, y 10.8 to 13.5
     - 0.207%, 3.9
     - 3.0
     - ``u_tree_hi`` 38%, clock tree 29%, ``u_pp`` 18%
     - ``clkbuf_0__03579_``

Every hot spot lay in the rows from 5.4 to 32.4 um, the south half of the
trees, over the partial products, the high tree and the R2 registers that
feed them. The trees draw 48% of the tile's power on about a third of its
area. Four of the five worst spots had their worst pin at a clock buffer:
``clkbuf_0__03579_`` draws 24.9 uW, 33 times the mean cell (0.74 uW).

The script was seen to fail on bad inputs: a VDD map with its header and
no row (``hot_spots: FAIL, /tmp/ir_bad/VDD.voltage.csv holds no pin``), a
row with a voltage of ``n/a`` (``... has a line that is not understood``)
and a level that the units file does not describe (``hot_spots: FAIL,
scripts/hot_spot_units.toml has no rules for vmul_top``), each with exit 1.

Fix
---

- Straps and vias over the trees (``flow/tile/pdn.tcl``,
  ``flow/tile/m6_bands.tcl``). One more M5 pair stands between every two
  straps in the trees' rows (``TILE_TREE_ROWS``), which halves the strap
  pitch there to 1.35 um. The extra straps are laid over the whole height
  and cut back to those rows after the grid is built, with their vias and
  landing pads. One M6 pair stands in the free tracks of each 5.4 um period
  over the same rows, between the reserved band and the next pin pair, and
  is joined to every M5 strap by stacked vias. The 13 reserved bands are
  placed from the pin pairs alone and come out as before (the DEF's
  blockages are unchanged), and the script stops if a tree strap comes
  within a track of a band.
- The clock buffers in those rows are padded two sites a side at the
  repair's detailed placement (``flow/tile/clock_spread.tcl``, run before
  the shared repair hook).
- ``PLACE_DENSITY`` 0.60 instead of 0.62 spreads the cells into the empty
  east and north of the outline.

A first step strapped the rows from 4.32 to 33.48 um with six M6 pairs
(PLACE_DENSITY 0.58, three sites of padding). Its maps showed the spots
moved north of those rows, over the trees' north half (y 32.4 to 54), and
the rows were taken to 55.08 um with ten M6 pairs. That second step gave
the lowest drop but 5.9 ps of setup, so the padding and the density were
tried again for timing alone (``--only slack``):

.. list-table::
   :header-rows: 1

   * - Strapped rows, M6 pairs
     - PLACE_DENSITY, padding
     - Drop VDD, VSS
     - Setup at SS
     - Hold at FF
   * - 4.32 to 33.48 um, 6
     - 0.58, 3 sites
     - 0.184%, 0.207%
     - 14.9 ps
     - 7.9 ps
   * - 4.32 to 55.08 um, 10
     - 0.58, 3 sites
     - 0.138%, 0.156%
     - 5.9 ps
     - 6.5 ps
   * - 4.32 to 55.08 um, 10
     - 0.58, 2 sites
     - not run
     - 12.3 ps
     - 7.4 ps
   * - 4.32 to 55.08 um, 10
     - 0.60, 2 sites
     - 0.148%, 0.157% (whole run)
     - 15.4 ps
     - 7.9 ps
   * - 4.32 to 55.08 um, 10
     - 0.62, 2 sites
     - not run
     - 10.8 ps
     - 6.2 ps

In every row the worst setup path runs from ``in_ctrl`` to ``r1_ctrl``
through two hold buffers, at the pin edge and not over the trees. Its
slack follows the R1 clock branch and the hold buffers that the repair
picks. It moved by 6.4 ps between two layouts that differ only in the
padding, and by 4.6 ps between densities of 0.60 and 0.62.

M5 at 2.7 um outside the trees' rows
------------------------------------

The M5 straps stay every 2.7 um over the whole tile. After the fix the pin
row (y under 4.3 um, the R1 registers and their clock leaf buffers) holds
the tile's worst drop, and the rows above the trees reach 85% of it
(0.126% at ``clkbuf_leaf_1__03570_``, y 56.7 to 59.4 um). At 5.4 um their drop
would nearly double, as from tile_signoff_1 to tile_signoff_2, and set the
tile's worst drop again. M5 routing does not need the tracks: the final
congestion report shows M5 24.6% used with no overflow on M5.

The whole run
-------------

``signoff run signoff/vmul_tile.toml -j 4 --record --out
build/signoff-tile-full`` ran every check on the final layout in
31 minutes::

  PASS  ir           2 of 2 items passed, 1623 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the new figures. On its maps::

  hot_spots: VDD: peak 0.148% at clkbuf_leaf_4__03580_ (67.07, 2.43), median 0.031%, 18 hot spots of bins at 70% of the peak or more
  hot_spots: VSS: peak 0.157% at clkbuf_leaf_4__03580_ (67.07, 2.70), median 0.031%, 14 hot spots of bins at 70% of the peak or more

Of the spots wholly over the trees the worst now read 0.131% on VDD and
0.136% on VSS (x 54.0 to 72.9, y 16.2 to 21.6 um), against 0.254% and
0.219% before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (build/signoff-base-tile)
     - After (build/signoff-tile-full)
   * - Peak drop VDD, VSS
     - 0.254%, 0.250%
     - 0.148%, 0.157%
   * - Median drop VDD, VSS
     - 0.052%, 0.053%
     - 0.031%, 0.031%
   * - Worst spot wholly over the trees, VDD, VSS
     - 0.254%, 0.219%
     - 0.131%, 0.136%
   * - Trees' power density, times the mean
     - 1.54
     - 1.46
   * - Power-virus power, TT
     - 21.07 mW
     - 20.72 mW
   * - Setup slack at SS, ``func``
     - 20.2 ps
     - 15.4 ps
   * - Hold slack at SS, TT, FF
     - 8.8, 8.2, 7.2 ps
     - 12.1, 11.9, 7.9 ps
   * - TNS
     - 0
     - 0
   * - Global routing overflow, final report
     - 0
     - 3 tracks (one each on M2, M3 and M4)
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - M5 and M6 routing capacity (global router)
     - 163,602 and 67,160 tracks
     - 134,964 and 50,968 tracks
   * - Cells, cell area
     - 28,323, 3,990.6 um2
     - 28,640, 3,999.8 um2
   * - Wire length
     - 149,334 um
     - 152,528 um

The maps are ``ir_hotspots_tile_before.png`` and
``ir_hotspots_tile_after.png`` beside this record, drawn by
``scripts/hot_spots.py --picture`` on one colour scale (0 to 0.26% at
1.0 times power), with the hot spots in green and the box of 90% of the
tree cells dashed.

Not met or not checked
----------------------

- Setup slack fell from 20.2 to 15.4 ps on the input-port paths into R1.
  Timing still closes at every corner and mode, but the margin is lower.
- Global routing now ends with 3 tracks over the adjusted capacity on M2
  to M4, which detailed routing clears. The DRC deck's markers in the rules
  that stock blocks break rose from 20,471 to 31,798, none in any other
  rule.
- The worst drop now lies in the pin row, under the R1 clock leaf buffers,
  below the strapped rows. Extending the rows towards the pin edge, clear
  of the pins, is the next step.
- The M6 tree straps are supply pins in the tile's LEF, so the top's M7
  straps feed them too. The tile's own analysis feeds only the pin pairs
  listed in its sources, so its figure errs high. The top was not built or
  analysed on these views, and the IR sum of both levels was not run again.
- ``flow/tile/clock_spread.tcl`` is not among the clock tree stage's
  digest files in the Makefile, so a change to it alone does not redo that
  stage.
- The units of combinational cells are estimates from the fan-in that they
  feed, and the split between ``u_pp`` and the trees is by depth.
