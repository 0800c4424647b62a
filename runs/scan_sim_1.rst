scan_sim_1: scan shift through every chain of both levels
=========================================================

``make vmul_tile-scan-sim`` and ``make vmul_top-scan-sim`` were run on the
placed netlists of tile_place_4 and top_place_3. At the top the netlist was
simulated with the tile's own placed netlist in all eight lanes, so the 32
tile chains were shifted through the hardened tiles, not only to their
ports.

Before the simulation, a trace follows each chain in the netlist from its
``scan_in`` port through buffers, inverters, scan flops and tile pins to
the ``scan_out`` port it reaches. It counts the flops and every inversion
(each SDFH flop through QN, and each inverter), and holds the flop order to
the stitch's record. In the simulation ``scan_en`` is 1, both clocks pulse
together at 100 MHz, every functional input is unknown and every flop starts
unknown. Each chain gets an alternating fill as long as itself, then a
walking one at an offset of its own. The output must stay unknown for
exactly the chain's length and then repeat the input with the traced
polarity.

Results
-------

Every chain passed at both levels, and every scan flop lies on a chain
(3568 of 3568 in the tile, 2918 of 2918 of the top's own).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Polarity
     - Result
   * - tile
     - ``scan_in[3:0]``
     - 892, 892, 892, 892
     - non-inverting
     - PASS
   * - top, ``clk``
     - ``scan_in[3:0]``
     - 714, 715, 715, 715
     - non-inverting, then inverting
     - PASS
   * - top, ``pclk``
     - ``scan_in[4]``
     - 59
     - inverting
     - PASS
   * - top, tile chains
     - ``scan_in[36:5]``
     - 892 each
     - non-inverting
     - PASS

::

  scan-sim: vmul_top chain 1 clk.1: 715 flops, inverting, first out after 715 cycles, 756 bits compared, 0 wrong, 0 unknown, PASS
  scan-sim: vmul_top chain 4 pclk.0: 59 flops, inverting, first out after 59 cycles, 100 bits compared, 0 wrong, 0 unknown, PASS
  37 passed, 0 failed

Both checks were run again on the next tile placement in the build folder
(26,349 cells, 9.9 ps of setup slack), whose repair put inverters on three
of the four chains. The trace counted them, and every chain passed again::

  scan-trace: scan_in[0] clk.0: 892 flops traced, 892 recorded, 948 inversions, keeps polarity, ok
  scan-trace: scan_in[1] clk.1: 892 flops traced, 892 recorded, 926 inversions, keeps polarity, ok

Bad inputs
----------

``make vmul_tile-scan-sim-fault`` and ``make vmul_top-scan-sim-fault`` write
a netlist copy under ``build/checks/`` and run the same check on it. Both
failed, as they must. The trace and the simulation each caught every fault.

.. list-table::
   :header-rows: 1

   * - Level
     - Bad input
     - What the simulation printed
   * - tile
     - chain 1 cut at flop 446 (its SI left open)
     - ``chain 1 clk.1: ... 900 unknown, FAIL (scan_out never known)``
   * - tile
     - chain 2 with the links into flops 223 and 669 swapped
     - ``chain 2 clk.2: ... first out after 446 cycles, ... FAIL (data out after 446 cycles)``
   * - top
     - own chain 0 cut at flop 357
     - ``chain 0 clk.0: ... 755 unknown, FAIL (scan_out never known)``
   * - top
     - ``scan_out[0]`` of lanes 1 and 2 swapped at the tile pins
     - ``chain 9 lane1.chain0: ... 2 wrong, 0 unknown, FAIL (2 wrong bits, first in cycle 1795)``

The swapped tile outputs have equal lengths, polarities and alternating
fills, so only the walking one's offset tells them apart in the
simulation. The trace reports the same fault as ``FAIL (ends at
scan_out[13])``.

Not covered
-----------

The shift runs without delays, so it proves connection and order but not
shift timing, which the shift mode's timing covers. Capture through the
functional paths is not simulated. The routed netlists are not checked
yet, because no level has been routed.
