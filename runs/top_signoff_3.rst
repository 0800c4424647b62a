top_signoff_3: the top's third whole sign-off
============================================

``signoff run signoff/vmul_top.toml --out build/signoff-top-full -j 6``
ran on the layout of top_route_3, with each tile chain buffered at its
port and the tile chains' outputs listed as a static crossing in func. It
took 72 minutes, 42 of them in DRC::

  SIGNOFF FAIL vmul_top (not signed off): 27 passed; failed: routing,
  constrained, record; not applicable: frozen, antenna, rebuilt, faults

Crossings, electrical and mutants now pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_2
     - top_signoff_3
   * - Setup slack, ``func`` at SS
     - 10.8 ps
     - 1.3 ps
   * - Hold slack at FF
     - 6.5 ps
     - 5.1 ps
   * - Clock latency, skew and slew (the top's registers)
     - 502 ps, 33.9 ps, 31.3 ps
     - 557 ps, 30.1 ps, 33.7 ps
   * - Power (the tiles at 21.07 mW each)
     - 189.8 mW
     - 191.9 mW
   * - Static drop at that power
     - 0.92% VDD, 0.98% VSS
     - 0.99% VDD, 0.98% VSS
   * - Placed cells of the top
     - 20,156
     - 23,074
   * - Router markers (``Lef58EolKeepOut`` on M5)
     - 2,976
     - 2,976
   * - DRC markers beyond the stock blocks'
     - 0
     - 0

The three failures stand as listed in ``signoff/pending``. The router
markers sit at both corners of the wire end on 186 of the tile's 289
pins, the same in every tile: on 79 pins the tile's own wire continues
0.047 um beyond the pin at the pin's width, and the abstract shows it as
an obstruction without its net. The 32 unconstrained endpoints are the
tile chains' ports, for which the tile's timing views have no arc.
``record`` needs a run with ``--record`` once the others are cleared.
