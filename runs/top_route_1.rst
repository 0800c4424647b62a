top_route_1: the top to GDS over the routed tile
================================================

The committed top RTL, with each tile's valid from a staging register of
its own lane, was taken from synthesis to GDS with ``make THREADS=6
vmul_top-route vmul_top-finish``, over the tile's routed views of the
105.84 x 70.2 um outline (LEF, SS and FF Liberty and GDS, all written at
the same time from the tile's final database). The outline follows the
tile's abstract: columns 114.048 um apart (22 M7 same-rail pitches),
8.208 um channels, and a die of 452.304 x 174.96 um. Before it, the same
flow ran four times over the tile's placed views to set up the clock and
repair stages.

Cause and fix
-------------

The first placement timed ``scan_out[3]`` 563.5 ps late, and the first
tree over the placed views reached the top's registers between 310 and
534 ps at SS, with 224 ps of skew, after which hold repair stopped at its
limit of 2,879 buffers. Two things caused it. In the layout's own mode, where ``scan_en`` is left free, the
scan ports had a tenth of the period, and ``scan_en`` ran 400 um to the
scan output gates, which the stitch leaves at each chain's last flop::

  scan_en (in)                                  99.3
  load_slew7146/Y ... load_slew7153/Y          790.7   (8 buffers)
  scan_out_gate_3_clk/Y                        837.9
  max_cap7179/Y ... max_cap7185/Y             1368.2   (7 buffers)
  scan_out[3] (out)                           1384.2   slack -563.5

The scan ports now get half the period in that mode, ``scan_en`` counts
from the clock edge there, its path through the pclk chain's gate is
dropped, and the top moves its five scan output gates beside their
ports. The tree builder also spends skew on setup unless bounded, so it
now runs with ``-max_skew 30``. On the placed views that took skew from
224 to 35 ps and the tree stage's hold buffers from 2,879 to 505.

Over the routed views, 16 pins of the four MX tiles had no access point
(``DRT-0073``, ``in_b[3]``, ``in_b[52]``, ``in_c[17]`` and
``out_res[24]`` of each). The routed abstract closes M4 and M5 around the
tiles' M5 pins, which are then reached only over the M4 track just inside
the tile's edge, and in the MX row that track fell at another depth in
the pins than in the R0 row. Opening M6 over the pins (3 um along the pin
edge) changed nothing. Moving the MX row in steps of 8 nm showed access
at 16 to 40 nm above the first trial, so the floorplan now lowers the MX
row by 24 nm, to where the M4 track lies 12 nm inside its pins as in the
R0 row.

The router then left 8 M5 spacing markers, one at ``out_res[34]`` of
each tile, against an M5 obstruction of the abstract that covers the
whole pin row (44.448 to 64.68 um at y 0 to 0.084 um in tile
coordinates)::

  violation type: Metal Spacing
        srcs: net:_03097_ inst:g_lane\[4\].u_tile
        bbox = (62.2800, 75.4920) - (62.3400, 75.5760) on Layer M5

An abstract written from the same tile database with ``-bloat_factor 1
-edge_detail 2`` keeps the pins' own shapes (848 kB against 875 kB) and
the reserved bands. The top routed over it in a scratch build with no
marker. That abstract is the tile's view to change, so the markers stand
in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - first tree, placed views
     - bounded tree, placed views
     - routed views (this run)
   * - Tree latency at SS (CTS-0901)
     - 310 to 534 ps
     - 440 to 475 ps
     - 264 to 512 ps, tiles' pins first
   * - Setup WNS after the tree stage
     - -180.4 ps
     - 7.5 ps
     - -51.1 ps
   * - Hold buffers, tree stage and global route
     - 2,879 (limit reached), not routed
     - 505 and 2,093
     - 956 and 3,425 (4,487 in the final netlist)
   * - Router markers
     - not routed
     - 0
     - 8 (M5 spacing at the tiles' ``out_res[34]``)

The final layout has 20,148 cells with the tiles (62,092 um2), 79.3% of
the core with the tiles counted, and 11.3% SLVT among the top's cells.
Global routing left 214 tracks over the adjusted capacity on 212 edges,
all with free tracks. Over the tiles the top's M6 wiring is 277 short
segments within 0.5 um of the tiles' pin edges, where the keep-out leaves
a strip open, and none deeper or in the band corridors.

Flat timing
-----------

``make flat-timing`` read the final top netlist and its parasitics with
the tile's final netlist and parasitics (of the same tile database as the
views) under each of the eight instances, 247,637 instances in all.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``func``
     - 25.6 ps
     - 19.3 ps
     - 2.7 ps
   * - ``shift``
     - 3815.5 ps
     - 19.3 ps
     - 2.7 ps

The 1,712 paths from the staging registers and the scoreboard into the
tiles' registers meet hold by 35.3 ps at FF and 99.9 ps at SS, and setup
by 108.6 ps. At FF the tree reaches the staging register of the worst
path at 224.5 ps and the tile's R1 register at 266.0 ps, through a tile
clock pin reached at 144.7 ps, so no hold buffer of the top lies on these
paths::

  u_stage.stage_c[19]$_DFF_P_/CLK                  224.5
  g_lane[0].u_tile/r1_c[19]$_DFF_P_/D              303.5   data arrival
  g_lane[0].u_tile/clkbuf_0_clk/Y                  169.3
  g_lane[0].u_tile/r1_c[19]$_DFF_P_/CLK            266.0
                                                    35.3   slack (MET)

The top's 4,487 hold buffers lie on these paths:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Buffers
   * - Staging registers' D, from the operand ports (input delay 0 at hold)
     - 2,711
   * - Scan inputs of the top's registers (shift paths)
     - 1,229
   * - Reduction and writeback registers' D, from the tiles' ``out_res``
     - 264
   * - Tiles' inputs
     - 0
   * - Others
     - 283

Not checked
-----------

The tile's views leave ``scan_out`` of the tile without a timing arc,
because they are written with ``scan_en`` held at 0, so the 32 tile
chains are unconstrained from the tile to the top's ports: the export's
check of the final stage fails on them and the flat ``shift`` mode does
not time them. A second flat run on the tile's database of 07:09 failed
as it should, first on its netlist read against the older parasitics
(4,600 loaded drivers without parasitics), then on four scan output nets
per tile whose bracketed names the parasitics do not match. The
equivalence of the final netlist was left to sign-off.
