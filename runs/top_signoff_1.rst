top_signoff_1: the top's first whole sign-off
============================================

``signoff run signoff/vmul_top.toml --out build/signoff-top-full -j 6``
ran on the layout of top_route_1, with the tile's views of its first
routed layout, and ended in 58 minutes, 49 of them in DRC::

  SIGNOFF FAIL vmul_top (not signed off): 16 passed; failed: design, bench,
  coverage, mutants, gatesim, structure, crossings, routing, power, ir,
  constrained, levels, goals, record; not applicable: frozen, antenna,
  rebuilt, faults

The layout passed placement, grid, macros, parasitics, corners, slack,
clocks, electrical, sdc, exceptions, equiv, rtl, size, lvs and drc (0
markers besides the kit's stock ones).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS
     - 24.9 ps
   * - Hold slack, ``func`` and ``shift`` at FF
     - 2.1 ps
   * - Clock latency and skew (the top's registers)
     - 467 ps, 26.8 ps at SS
   * - Port skew
     - 19.1 ps
   * - Cells of the top, placed
     - 20,140 (8,061 logic cells)
   * - Router markers
     - 78 (``Lef58EolKeepOut`` on M5)
   * - DRC markers beyond the stock blocks'
     - 0

Cause of each failure
---------------------

The testbench did not compile in Verilator (a class method declared
outside its class in ``vmul_top_tb``), so bench, coverage, gatesim, power
and ir could not run, and the goals had no figure. Mutants timed out in
the RTL reader after 15 minutes. None of these rests on the layout.

``design`` wanted the tile among the design's macros, and ``structure``
31 APB inputs that no register reads (address bits 1:0, write data above
bit 2). Both are listed now. The crossing entries named the registers
without their module, so none matched; they now carry the names that the
netlist has. The tile's timing views have no arc to ``scan_out``, because
they are written with ``scan_en`` held at 0, so the 32 ports fed by the
tile chains are unconstrained in both modes and count as 32 unlisted
asynchronous crossings.

The 78 router markers are wire ends on the tiles' M5 pins against the
abstract's M5 obstruction along the pin row, 38 in the MX row and 40 in
the R0 row::

  Lef58EolKeepOut/M5: _02950_ and inst:g_lane[6].u_tile at 267.264 75.469 um

The top now writes its own abstract of the tile with the pins' own
detail, which routed with no marker (top_route_2). ``levels`` failed
because the tile's own first whole run had failed.

Not checked
-----------

The top's drop was not measured by sign-off in this run, because power
needs the workload; the IR sum uses the top's own estimate (top_route_2).
The unlisted crossings of the tile chains and the tile's missing
``scan_out`` arcs stay open until the tile's views time its scan outputs.
