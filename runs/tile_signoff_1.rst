tile_signoff_1: the first whole sign-off of the tile
====================================================

``signoff run signoff/vmul_tile.toml --out build/signoff-tile-full -j 5``
ran every check on the final layout of tile_route_1 (DEF, GDS and the
synthesized netlist) in 20 minutes. The verdict was
``SIGNOFF FAIL vmul_tile (not signed off): 25 passed; failed: ir,
electrical, record``.

Timing, clocks, routing, DRC, LVS, equivalence, the bench, coverage and
the goals all passed. Setup closed with 22.0 ps at SS, and hold with
5.7 ps at SS, 6.4 ps at TT and 6.3 ps at FF, so the 6 ps margin of the
flow reaches sign-off within 0.3 ps.

Misses
------

The report's lines::

    FAIL  electrical   12 of 13 items passed, 568 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  ir           1 of 2 items passed, 997 s
            fail drop/VSS: 0.501 % (at most 0.5), 3.51 mV at rebuffer4596 (52.137, 21.06)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vmul_tile: run once with --record, and commit it

VDD passed at 0.472%.

Causes and fixes
----------------

The scan stitch drove each ``scan_out`` straight from its AND with
``scan_en``. It now adds a buffer behind the gate, placed at the port's
pin and held against removal by the repairs.

The worst drop lay midway between two M5 straps, 2.7 um from either, on
the M1 and M2 rails. With the M5 straps every 2.7 um instead of 5.4 um,
the rails carry current half as far, and the drop fell by half. The pins
avoid the denser straps by the same rule, and routing stayed clean.

``signoff run signoff/vmul_tile.toml --only ir,electrical --out
build/signoff-tile-ir-2 -j 5`` on the rebuilt layout passed both:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_route_1
     - rebuilt, M5 at 2.7 um, scan outputs buffered
   * - Drop VDD
     - 0.472%, 3.31 mV
     - 0.254%, 1.78 mV
   * - Drop VSS
     - 0.501%, 3.51 mV
     - 0.250%, 1.75 mV
   * - Ports without a buffer
     - 4
     - 0
   * - Setup WNS (own export, extracted)
     - 22.0 ps
     - 16.6 ps
   * - Hold WNS (own export, extracted)
     - 6.4 ps
     - 6.1 ps
   * - Cell area
     - 4001.2 um2
     - 3990.6 um2
   * - SLVT share
     - 6.3%
     - 9.5%

The rebuilt placement started 5 ps further from timing than tile_place_11
and its repair took the placed cell area from 3787.2 to 3819.7 um2. That
is 52.7% of the core for the cells alone and 53.2% with the taps.

The record check needs a whole run with ``--record`` on the final layout
(tile_signoff_2).

Other figures
-------------

The tree reaches all 3,569 registers with 227.7 ps of mean latency at SS
and 14.3 ps of skew, the port registers within 6.9 ps of the mean, and
26.4 ps of clock slew at TT. The power-virus workload draws 20.55 mW at
TT. DRC ran the flow's deck on 36 of the die's 88 windows with no marker
outside the rules that stock blocks break. The mutants passed, with five
survivors in control logic around the registered override
(``gate_force`` stuck at 0, ``stage_enable[0]`` and ``[1]`` stuck at 1),
which the bench does not yet tell apart.
