tile_place_8 to tile_place_10: scan outputs held low, and the first clock gate's enable
=======================================================================================

The four-state reset check (xcheck_1) found the placed tile's
``scan_out`` unknown after reset, because each chain ended on a datapath
register that reset does not define. The stitch now drives each scan
output through an AND2 with ``scan_en`` instead of a buffer, so the port
is 0 outside shift, as the RTL's constant is. Three placements followed.

tile_place_8
------------

With the scan ports still at two fifths of the period in every mode, the
flow's own mode (``scan_en`` free) timed a path from ``scan_en`` through
its buffer tree and the new gate to ``scan_out`` against 377 ps on both
sides. Setup repair started on it at -83.6 ps, could not close it, and
ended at WNS -34.8 ps and TNS -1075.2 ps, with the tree stage (E2)
failing where tile_place_6 had met.

tile_place_9
------------

The scan ports now take a tenth of the period outside shift, as at the
top, where they carry nothing; in shift ``scan_in`` takes 60% and
``scan_out`` 40% of the 10 ns cycle. The first end of the repair was then
the enable of the clock gate of the 213 input registers, at -83.2 ps.
The repair times gate enables against the clock tree to come below each
gate, about 160 ps for this one, which the ideal-clock report leaves out;
it set the end apart at -66.2 ps and left WNS at -3.7 ps. tile_place_6
had the same end at -86.8 ps, which its record missed.

tile_place_10
-------------

``in_valid`` and ``cg_force`` reach that enable (``in_valid`` through the
accept term, ``cg_force`` through the override OR), so their budgets went
from 750 and 650 ps to 600 ps each. The repair then closed every end,
the gate's enable included, with 19.5 ps in hand by its own count.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_6
     - tile_place_8
     - tile_place_9
     - tile_place_10
   * - Setup WNS (ideal clocks)
     - 9.9 ps
     - -34.8 ps
     - -3.7 ps
     - 25.7 ps
   * - Setup TNS
     - 0
     - -1075.2 ps
     - -4.8 ps
     - 0
   * - Repair's worst end (gate enables with their tree)
     - -86.8 ps
     - -66.5 ps
     - -66.2 ps
     - 19.5 ps
   * - Cell area
     - 3794.3 um2
     - 3789.0 um2
     - 3790.2 um2
     - 3804.9 um2

The repair's rows are in ``tools/logs/tile_place_8.txt``. In
tile_place_10 the worst path is E2 again (R3 at 25.7 ps), then E5 (R6 at
39.1 ps); the input registers keep 79.4 ps and ``out_res`` 69.3 ps. The
top's latest ``in_valid`` arrival was 796 ps, so the top now has to bring
it 196 ps earlier. Unchecked: the gate enables under a built clock tree.
