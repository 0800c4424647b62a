top_signoff_2: the top's second whole sign-off
=============================================

``signoff run signoff/vmul_top.toml --out build/signoff-top-full -j 6``
ran on the layout of top_route_2, with the tile's second routed layout
(whose own whole run had passed) and the top's own abstract of it. It
took 65 minutes, 40 of them in DRC::

  SIGNOFF FAIL vmul_top (not signed off): 24 passed; failed: mutants,
  crossings, routing, electrical, constrained, record; not applicable:
  frozen, antenna, rebuilt, faults

The testbench now compiled, so bench, coverage, gatesim, power, ir and the
goals ran and passed. Levels passed on the tile's passing run.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_1
     - top_signoff_2
   * - Setup slack, ``func`` at SS
     - 24.9 ps
     - 10.8 ps
   * - Hold slack at FF
     - 2.1 ps
     - 6.5 ps
   * - Clock latency, skew and slew (the top's registers)
     - 467 ps, 26.8 ps, 25.7 ps
     - 502 ps, 33.9 ps, 31.3 ps
   * - Power (the tiles at 21.07 mW each)
     - not run
     - 189.8 mW
   * - Static drop at that power
     - not run
     - 0.92% VDD, 0.98% VSS
   * - ``lane_ops``, ``dependent_acc``, latency
     - not run
     - 8.0, 1.0, 9 cycles
   * - Router markers
     - 78
     - 2,976
   * - DRC markers beyond the stock blocks'
     - 0
     - 0

Cause of each failure
---------------------

``routing``: the top's M5 wires end on the tiles' pins, which are 0.084 um
deep, and the end-of-line keep-out of each wire end reaches 0.023 um into
the tile, onto the tile's own wire that leaves the pin. The top's
abstract draws that wire as an obstruction, without its net, so every
such end is counted::

  Lef58EolKeepOut/M5: _02927_ and inst:g_lane[6].u_tile at 232.224 75.469 um

The DRC deck on the merged GDS, which sees the tile's real wires, found
nothing. The tile's first abstract showed 78 of these markers, because
its pin row was one large obstruction, but left other pins without
access.

``electrical``: two of the 32 ports that the tile chains drive,
``scan_out[21]`` and ``scan_out[23]``, had no buffer; the port buffering
leaves out ports that a block drives, and only longer wires had gained a
repair buffer. Each tile chain now reaches its port through a held
buffer beside the pin (a scratch build of the whole top showed all 32).

``constrained`` and ``crossings``: the 32 tile chain outputs have no
timing arc in the tile's views, so they are unconstrained in both modes
and counted as 32 unclocked crossings. They are held low outside shift,
and the crossing is now listed as static for ``func``.

``mutants``: the RTL reader did not finish in 15 minutes on the whole
cluster. ``record``: no row of the top in ``runs/signoff.csv``.

The IR sum of both levels from sign-off's own maps is in top_ir_3.
