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
a tile where the text says tile coordinates. Values marked planned are those
of the trial floorplan. The layout scripts compute them from the rules given
here, and they move when the tile's outline is fixed at RTL freeze.

Outline and bumps
-----------------

The cluster is a rectangle of about 432 by 164 um (planned 432 by 164.16
um). The tile row at the top is placed at R0 with its pins facing south, the
row at the bottom at MX with its pins facing north.

==============================  ========================================  =======================
Item                            Rule                                      Planned
==============================  ========================================  =======================
Tile outline                    about 3:2, an even number of 0.27 um      97.2 x 64.8 um
                                rows and a whole number of 5.4 um
Column pitch                    the least whole number of 5.184 um that   103.68 um
                                leaves a channel of at least 4.8 um
Channel between tiles           column pitch less tile width, 4.8 to      6.48 um
                                9.98 um
Tile columns (left edges)       centred in the cluster                    x = 11.664 + 103.68 c
Lower tile row (MX, lanes 4-7)                                            y = 5.4 to 70.2
Spine                           88 rows                                   y = 70.2 to 93.96
Upper tile row (R0, lanes 0-3)                                            y = 93.96 to 158.76
==============================  ========================================  =======================

Column c (0 to 3) holds lane c in the upper row and lane c+4 in the lower
row.

You place the cluster on the chip's 50 um bump grid so that grid points fall
at (7 + 50i, 7 + 50j) from the cluster's lower-left corner. The point at
(7, 7) must be a VDD bump, so that VDD lies where i + j is even and VSS
where it is odd. A cluster of this height and width then holds four rows of
nine bumps, 18 VDD and 18 VSS. The rows at y = 7 and 157 lie over the tree
halves of the two tile rows, where the current is highest, and those at
y = 57 and 107 over the tile halves next to the spine. Each bump feeds the
cluster's M9 straps of its own net that lie under its 16 um pad. The pads of
the bumps at the west, south and north edges reach up to 1 um beyond the
cluster's outline.

The cluster's IR analysis feeds its grid only from these bumps. If you place
the cluster at another offset, the top's IR result no longer holds.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Order
   * - ``opnd_a``, ``opnd_b``, ``opnd_c``, ``wb_data``
     - north, over the columns
     - M7
     - Column c carries lanes c and c+4, each bit at the x of the matching
       tile pin
   * - ``iss_valid``, ``iss_op``, ``iss_fwd_en``, ``clk``, ``rst_n``,
       ``wb_valid``, ``wb_tag``, ``wb_err``
     - north, middle
     - M7
     - One group about the middle of the edge
   * - APB ports, ``pclk``, ``presetn``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - west, within the spine
     - M4
     - Spread over the spine's height

Within a column the operand and writeback pins follow the bit order of the
tile's own pins, so the wires drop straight down over the upper tile to the
column's staging registers in the spine. You must bring the register-file
buses of lanes c and c+4 to the north edge above column c. North pins keep
at least 0.318 um between their centres and the centre of an M7 supply strap.

M6 reservation
--------------

A third of each tile's M6 tracks is reserved for the register-file buses of
the neighbouring units, which you route across the cluster. The reservation
is one horizontal band in each 5.4 um period of the tile's M6 grid, placed
centrally between the tile's M6 strap pairs. Each band is 28 M6 tracks
(1.792 um) high and spans the full width of the tile. The tile's LEF
carries every band as an M6 obstruction, the tile routes nothing there, and
the top draws no M6 shape over a tile.

======================  =========================================================
Item                    Planned, in tile coordinates
======================  =========================================================
Bands                   12 bands, 336 of 1,013 M6 tracks
Band k (0 to 11)        y = 2.99 + 5.4 k to 4.78 + 5.4 k, edges on the M6 track
                        grid (within 0.064 um)
Tile M6 strap pairs     VSS at y = 1.053 + 5.4 k, VDD at y = 1.437 + 5.4 k,
                        0.288 um wide
======================  =========================================================

The upper row is placed at R0, so a tile y becomes 93.96 + y in the
cluster. The lower row is mirrored, so a tile y becomes 70.2 - y. The bands
of all four tiles of a row lie at the same heights, so each band forms a
corridor across the row. In the channels between the tiles the top may
still route M6 at the bands' heights, because its layout check covers only
the tiles. A corridor across the whole row needs that rule in the top's
floorplan and check, which is planned.

Power grid
----------

The tile's M6 straps are its supply pins. They run the full width of the
tile, in VDD and VSS pairs every 5.4 um. The top lays M7 straps over the
whole cluster, 0.544 um wide, and joins them to the tiles' M6 pins with
vias. A tile's supply enters only where these M7 straps cross its M6
straps. The tile's own IR analysis places its current sources only at those
crossings, so that the drop along the M6 straps between them is counted in
the tile's share.

The crossings lie at the same x in tile coordinates in every copy, because
the column pitch is a whole number of M7 same-rail pitches and an MX copy
mirrors only in y. The floorplan fixes them by this rule, in tile
coordinates.

============  ======================  =========================================
Net           Strap centre            Planned
============  ======================  =========================================
VDD           x = 1.944 + 5.184 n     n = 0 to 18 on the 97.2 um tile
VSS           x = 4.536 + 5.184 n     n = 0 to 18 on the 97.2 um tile
============  ======================  =========================================

Each strap is 0.544 um wide, and n runs from 0 while the strap lies inside
the tile. In the cluster, add the left edge of the tile's column.

In the channels and the spine every other pair of the pattern continues, at
a same-rail pitch of 10.368 um. M8 and M9 carry 1.6 um straps at a 5.2 um
pitch over the whole cluster, and the cluster's supply pins are its M9
straps. Nothing of yours may route on M8 or M9 over the cluster.

If the tile's outline changes, the rule stays, because the column pitch is
always a whole number of 5.184 um steps. The top's floorplan script and the
tile's IR sources take the same values, and the project's floorplan check
compares them.

Routing layers
--------------

=========  =================  ============
Level      Signal routing     Power
=========  =================  ============
tile       M2 to M6           M1, M2, M5, M6
top        M2 to M7           M1, M2, M5 to M9
=========  =================  ============

Over the tiles the top uses M7 only. The chip may use the reserved M6 bands
over the tiles, and nothing else of M2 to M9 inside the cluster's outline.

Clocks and resets
-----------------

``clk`` (943 ps) enters at the middle of the north edge and ``pclk`` (10 ns,
asynchronous to ``clk``) on the west edge. In scan shift both run at
100 MHz. The top's clock tree runs down from the pin to the centre of the
spine and along it as a trunk. It is balanced to the tiles' internal
registers, not to their clock pins, using each tile's insertion delay at
each corner from the tile's timing views. The cluster's Liberty gives its
clock latency, which you balance against the register file that drives the
operand ports.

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

Scan
----

The cluster has 37 scan chains, 4 in ``clk`` and 1 in ``pclk`` for the top
and 4 for each tile, each tile chain on its own pair of cluster ports. The
port map is in the Rockjumper-VMUL interface (Scan). ``scan_en`` is 1 in
shift and 0 in functional mode, and opens every clock gate while it is 1.
A chain may invert, because the kit's scan flop has only an inverted
output.

Hand-off views
--------------

============================  =================================================
View                          Content
============================  =================================================
GDS                           each level, the tiles merged into the top
LEF                           each level, the tile's with its M6 bands as
                              obstructions and the top's with its M9 supply pins
Liberty                       SS, TT and FF for each level, each written in a
                              session of its own corner
Netlist                       final netlist of each level
SPEF                          each level, each corner
SDC                           each level and mode (``func``, ``shift``)
IR maps                       power-virus static drop of each level and net
============================  =================================================

The build writes the tile's views from its routed database into
``build/vmul_tile/views``: the GDS, the LEF, SPEF and Liberty at SS, TT and
FF. The top's views still come from its placement.
