Rockjumper-VMUL integration notes
=================================

You place Rockjumper-VMUL as one hardened block, ``vmul_top``, in each core's
vector execution partition. It contains eight copies of the lane tile
``vmul_tile`` in two rows on either side of a horizontal spine. Supply comes
from the chip's bumps straight above the cluster, its signal pins lie on the
north edge and on the west end of the spine, and a third of the tiles' M6
tracks stays free for the register-file buses of the neighbouring execution
units. The ports, registers and their behaviour are given in the
Rockjumper-VMUL interface, and the reasons for the sizes below in the
Rockjumper-VMUL plan.

Coordinates are in microns from the lower-left corner of the cluster, or of
a tile where the text says tile coordinates. The values are those of the
routed layout of run top_route_1 over the tile of tile_route_1, as the
scripts named in each table compute them. The scripts derive every position
from the tile's LEF, so a change of the tile's outline moves them by the
same rules.

Outline and bumps
-----------------

The cluster is 452.304 by 174.96 um. The tile row at the top is placed at
R0 with its pins facing south, the row at the bottom at MX with its pins
facing north.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Value
     - Rule, and the script that applies it
   * - Tile outline
     - 105.84 x 70.2 um (1,960 sites, 260 rows)
     - ``flow/tile/config.mk``, fixed at RTL freeze for 52% (tile_place_11)
   * - Column pitch
     - 114.048 um (22 M7 same-rail pitches)
     - Least whole number of 5.184 um that leaves a channel of at least
       4.8 um, ``flow/top/config.mk`` and ``flow/top/floorplan.tcl``
   * - Channel between tiles
     - 8.208 um
     - Column pitch less tile width, at most 10 um
   * - Tile columns (left edges)
     - x = 2.16 + 114.048 c, c = 0 to 3
     - Centred in the die, ``flow/top/floorplan.tcl``
   * - Lower tile row (MX, lanes 4 to 7)
     - y = 5.376 to 75.576
     - 24 nm under the spine's row grid, so that the MX pins have access
       over the M4 track inside them as the R0 pins do (top_route_1)
   * - Spine
     - y = 75.576 to 99.36 (88 rows less 24 nm)
     - ``TOP_SPINE_ROWS`` in ``flow/top/config.mk``
   * - Upper tile row (R0, lanes 0 to 3)
     - y = 99.36 to 169.56
     - ``flow/top/floorplan.tcl``

Column c (0 to 3) holds lane c in the upper row and lane c+4 in the lower
row. The rows of the spine keep four rows free next to each tile row, so
the top's cells lie between y = 76.68 and 98.28.

You place the cluster on the chip's 50 um bump grid so that grid points fall
at (7 + 50i, 7 + 50j) from the cluster's lower-left corner, i = 0 to 8 and
j = 0 to 3. The point at (7, 7) must be a VDD bump, so that VDD lies where
i + j is even and VSS where it is odd. The cluster then holds 36 bumps, 18
VDD and 18 VSS. The rows at y = 7 and 157 lie over the tree halves of the
two tile rows, where the current is highest, and those at y = 57 and 107
over the tile halves next to the spine. Each bump feeds the cluster's M9
straps of its own net that lie wholly under its 16 um pad, at four heights
(y - 6, y - 2, y + 2 and y + 6 um), 200 VDD and 192 VSS points in all. The
pads of the bumps at the west and south edges reach 1 um beyond the
cluster's outline.

``make vmul_top-bumps`` writes these points from the top's floorplan with
``scripts/bump_sources.tcl`` into ``signoff/vmul_top.bumps.toml``, which the
top's sign-off and IR estimate read. The cluster's IR analysis feeds its
grid only from these bumps. If you place the cluster at another offset, the
top's IR result no longer holds.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 40

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``opnd_a``, ``opnd_b``, ``opnd_c``, ``wb_data``
     - north, over the columns
     - M7
     - Column c carries lanes c and c+4 in the order of the matching tile
       pins, from x = 2.77 to 449.49
   * - ``wb_valid``, ``wb_err``, ``wb_tag``, ``iss_op``, ``iss_valid``,
       ``rst_n``, ``clk``, ``iss_fwd_en``
     - north, middle
     - M7
     - One group from x = 217.30 to 234.38, the writeback control pins
       first, then ``iss_op[31:16]``, ``iss_valid``, ``rst_n``, ``clk``
       (x = 227.41), ``iss_fwd_en`` and ``iss_op[15:0]``
   * - APB ports, ``pclk``, ``presetn``
     - west, within the spine
     - M4
     - y = 86.99 to 98.27
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west, within the spine
     - M4
     - y = 76.67 to 86.84

``flow/top/floorplan.tcl`` places every pin. Within a column the operand
and writeback pins follow the bit order of the tile's own pins, so the wires
drop straight down over the upper tile to the column's staging registers in
the spine. You must bring the register-file buses of lanes c and c+4 to the
north edge above column c. North pins keep at least 0.318 um between their
centres and the centre of an M7 supply strap.

The tile's 289 signal pins lie on its south edge on M5, 0.084 um deep. The
operand and result bits run from x = 1.40 to 104.32 in tile coordinates,
and the control, scan, reset and clock pins form a group from x = 49.84 to
55.93, with ``clk`` at x = 53.24 (``flow/tile/pins.tcl``).

M6 reservation
--------------

A third of each tile's M6 tracks is reserved for the register-file buses of
the neighbouring units, which you route across the cluster. The reservation
is one horizontal band in each gap above a pair of the tile's M6 straps,
placed centrally in the gap on whole M6 tracks. Each band is 28 M6 tracks
(1.792 um) high and spans the full width of the tile. The tile's 13 bands
hold 364 of its 1,097 M6 tracks (tile_place_11). ``flow/tile/m6_bands.tcl``
draws them as routing obstructions, and the tile's LEF carries every band as
an M6 obstruction, which the view script checks (tile_route_1).

.. list-table::
   :header-rows: 1

   * - Item
     - In tile coordinates
   * - Band k, k = 0 to 11
     - y = 2.992, 8.432, 13.808, 19.248, 24.624, 30.000, 35.440, 40.816,
       46.192, 51.632, 57.008, 62.448 to the same plus 1.792
   * - Band 12
     - y = 67.376 to 69.168, lower than the 5.4 um pattern, because the
       die's edge cuts its gap
   * - Tile M6 strap pairs, k = 0 to 12
     - VSS at y = 1.053 + 5.4 k, VDD at y = 1.437 + 5.4 k (centres),
       0.288 um wide, x = 0 to 105.84

The upper row is placed at R0, so a tile y becomes 99.36 + y in the
cluster. The lower row is mirrored, so a tile y becomes 75.576 - y. The
bands of all four tiles of a row lie at the same heights, so each band forms
a corridor across the row. The top keeps these corridors free of M6 across
the whole row, channels and margins included, and draws no M6 over a tile
except in a 0.5 um strip along the tile's pin edge, which some pins of the
MX tiles need for access (``flow/top/m6_keepout.tcl``).

Power grid
----------

The tile's M6 straps are its supply pins. They run the full width of the
tile, in VSS and VDD pairs every 5.4 um. The tile also has M5 straps every
2.7 um (tile_signoff_1), which you need not touch. The top lays M7 straps
over the whole cluster, 0.544 um wide, and joins them to the tiles' M6 pins
with vias. A tile's supply enters only where these M7 straps cross its M6
straps. The tile's own IR analysis places its current sources only at those
crossings (``signoff/vmul_tile.toml``), so that the drop along the M6 straps
between them is counted in the tile's share.

The crossings lie at the same x in tile coordinates in every copy, because
the column pitch is a whole number of M7 same-rail pitches and an MX copy
mirrors only in y. ``flow/top/pdn.tcl`` lays them by this rule over every
tile.

============  ======================  =========================================
Net           Strap centre            In the 105.84 um tile
============  ======================  =========================================
VDD           x = 1.944 + 5.184 n     n = 0 to 19, 20 crossings on each strap
VSS           x = 4.536 + 5.184 n     n = 0 to 19, 20 crossings on each strap
============  ======================  =========================================

In the cluster, add the left edge of the tile's column (2.16 + 114.048 c).
In the channels and the spine every other pair of the pattern continues, at
a same-rail pitch of 10.368 um. One of these straps stands over the east
edge of each tile (x = 105.62 in tile coordinates) and feeds only the spine.
M8 and M9 carry 1.6 um straps at a 5.2 um pitch over the whole cluster, VDD
first at x = 1.3, and the cluster's supply pins are its M9 straps. Nothing
of yours may route on M8 or M9 over the cluster.

Routing layers
--------------

=========  =================  ==================
Level      Signal routing     Power
=========  =================  ==================
tile       M2 to M6           M1, M2, M5, M6
top        M2 to M7           M1, M2, M5 to M9
=========  =================  ==================

Over the tiles the top uses M7, and M6 only in the strip along the tiles'
pin edges. The chip may use the reserved M6 bands over the tiles and their
corridors across the rows, and nothing else of M2 to M9 inside the
cluster's outline.

Clocks and resets
-----------------

``clk`` (943 ps) enters at the middle of the north edge and ``pclk`` (10 ns,
asynchronous to ``clk``) on the west edge. In scan shift both run at
100 MHz. The top's clock tree runs down from the pin to the centre of the
spine and along it as a trunk. It is balanced to the tiles' internal
registers, not to their clock pins, using each tile's insertion delay at
each corner from the tile's timing views. In the routed cluster the tree
reaches its sinks between 264 and 512 ps at SS, the tiles' clock pins first
(top_route_1). The cluster's Liberty gives its clock latency, which you
balance against the register file that drives the operand ports.

Both resets are synchronous and active low. ``rst_n`` is registered at the
port and reaches every core register through a fixed number of stages, and
``presetn`` acts on the ``pclk`` registers directly. The stage count, the
first cycle in which an operation is accepted after ``rst_n`` and the
operations that a core reset discards are given in the Rockjumper-VMUL
interface (Resets). You keep APB idle while ``presetn`` is low.

Port budgets
------------

The port budgets of the cluster count from the mean arrival of the clock at
its registers, and are given in the Rockjumper-VMUL plan (Main sizes and
margins, Port budgets). The operand and issue pins are the latest inputs,
and the register file must deliver them within those budgets in the cycle
of issue.

The least input delay of 0 ps on the operand ports is the cluster's
contract with the register file: an operand may change as early as the
mean clock arrival at the cluster's registers, and the staging registers
still capture the value of the cycle before. The top clocks its staging
registers ahead of that mean for this, as far as the bound on port skew
allows, and the routed layout still holds 3,801 hold buffers on the paths
from the operand ports into them (top_clock_1). If the register file can
hold its operands for longer after the clock, you can agree a larger least
delay and save most of them.

Scan
----

The cluster has 37 scan chains, 4 in ``clk`` and 1 in ``pclk`` for the top
and 4 for each tile, each tile chain on its own pair of cluster ports. The
port map is in the Rockjumper-VMUL interface (Scan). ``scan_en`` is 1 in
shift and 0 in functional mode, and opens every clock gate while it is 1.
Every scan output is 0 while ``scan_en`` is 0. A chain may invert, because
the kit's scan flop has only an inverted output. The stitch writes each
level's chains, with their ports, lengths and flops in order, to
``scan_chains.txt`` in the level's layout results.

Hand-off views
--------------

The views come from the layout flow's results under ``build/`` and are not
committed. ``make vmul_tile-final`` and ``make vmul_tile-views`` write the
tile's, and ``make vmul_top-finish``, ``make vmul_top-final`` and
``make vmul_top-views`` the top's.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - Tile
     - Top
   * - GDS
     - ``build/vmul_tile/views/vmul_tile.gds``, from the final database
     - ``6_final.gds`` in ``build/vmul_top/pnr/results/asap7/vmul_top/base``,
       with the tiles' GDS merged
   * - LEF
     - ``build/vmul_tile/views/vmul_tile.lef``, with the M6 bands as
       obstructions
     - ``build/vmul_top/views/vmul_top.lef``, from the placed database
   * - Liberty
     - ``vmul_tile_SS.lib``, ``vmul_tile_TT.lib`` and ``vmul_tile_FF.lib``
       in ``build/vmul_tile/views``, each written in a session of its own
       corner
     - The same three corners in ``build/vmul_top/views``, from the placed
       database
   * - Netlist
     - ``build/vmul_tile/final/vmul_tile.v``
     - ``build/vmul_top/final/vmul_top.v``
   * - SPEF
     - ``build/vmul_tile/final/vmul_tile.spef``, and one for each corner in
       ``build/vmul_tile/views``
     - ``build/vmul_top/final/vmul_top.spef``
   * - SDC
     - ``constraints/vmul_tile.sdc`` with ``SDC_MODE`` set to ``func`` or
       ``shift``
     - ``constraints/vmul_top.sdc`` with ``SDC_MODE`` set to ``func`` or
       ``shift``
   * - IR maps
     - Sign-off's IR check of the tile, in its report folder
     - ``build/vmul_top/ir``, from ``make vmul_top-ir``

Three views of the top are not yet in their final form. Its LEF and Liberty
come from the placed database (``vmul_top_VIEWS_STAGE`` is ``3_place`` in
``flow/top/top.mk``). ``make vmul_top-final`` writes the netlist and SPEF
but then fails its own check on the 32 unconstrained scan outputs of the
tiles, so it copies neither the DEF nor the GDS into
``build/vmul_top/final`` (top_route_1). The top's router also left eight M5
spacing markers at ``out_res[34]`` of each tile, against the tile's abstract,
which an abstract that keeps the pins' own shapes clears (top_route_1). No
per-mode SDC file is written, and the constraints file serves every mode.
