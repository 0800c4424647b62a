tile_route_1: clock tree, routing and the final tile
===================================================

The placement of tile_place_11 went through the clock tree, global and
detailed routing, fill and the GDS merge with ``make vmul_tile-final``,
then ``make vmul_tile-views``, on 5 threads. Every stage took under 20 s.
The flow now loads the slow and the fast corner in every stage, so hold is
repaired at FF as well as at SS, always with 6 ps kept in hand for flat
timing at the top. The tool's lines behind the figures are in
``tools/logs/tile_route_1.txt``.

Clock tree
----------

The tree has 168 buffers and reaches all 3,569 registers with 13 ps of
skew by the estimate before routing. After it the constraints are read
again, so the port budgets count from the mean register arrival, and setup
and then hold are repaired. Hold at FF started at -55.4 ps on the scan
inputs of neighbouring flops (scan_en is free in the flow's mode) and took
1,586 buffers. Setup ended at 3.4 ps and hold at 8.0 ps on placement
estimates.

Routing
-------

Global routing on M2 to M6 kept the 13 M6 bands and ended with no overflow
after four extra passes. The tightest area was at 85% of what detailed
routing can fill. Its repair left setup at 16.4 ps and hold at 7.9 ps,
with 327 more hold buffers. Detailed routing converged in six passes to no
violation (149 mm of wire, 272,036 vias), and antenna checking found
nothing, since the kit has no antenna rules.

Cause and fix
-------------

On the extracted routes hold read 0.9 ps at its worst, inside the
requirement but 5 ps under the margin that the top needs. A hook after
detailed routing (``tools/routed_repair.tcl``) now reads the constraints
again on the extracted SPEF, repairs setup and hold with the same margin,
and routes and extracts again. One round added 280 hold buffers and left
setup where it was.

.. list-table::
   :header-rows: 1

   * - Figure, extracted, worst of SS and FF
     - routed, before the hook
     - tile_route_1
   * - Setup WNS
     - 22.0 ps
     - 22.0 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS
     - 0.9 ps
     - 6.4 ps
   * - Router violations
     - 0
     - 0

A first try read hold at -11.2 ps and setup at 49.7 ps. Those figures were
wrong, because the extraction reached timing only through a SPEF, which
that session did not read. The export, the views and the hook now write
and read one. The same mistake had made the routed tree look 25 ps wide,
where it spans 222.5 to 236.0 ps at SS on the extracted routes (mean
229.4 ps, against 237.8 ps estimated at global routing).

Final tile
----------

The final tile has 28,634 cells (no fill, decap or tap) and 4,001.2 um2 of
cell area, 55.7% of the core. There are 4,683 LVT, 22,146 RVT and 1,805
SLVT cells (6.3% SLVT). The views in ``build/vmul_tile/views`` are the LEF,
Liberty at SS, TT and FF, SPEF and the GDS. All 13 M6 bands are whole
obstructions in the LEF. Without a driver on ``clk``, the views give a mean
register clock arrival of 200.0 ps at SS, 141.9 ps at TT and 109.4 ps at
FF, which the top's tree must meet at each tile pin.

Not checked here: flat timing with the top, and whether the 6 ps kept at
FF covers it.
