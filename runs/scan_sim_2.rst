scan_sim_2: scan shift and reset check of the final tile
========================================================

Since tile_place_8 each scan output of the tile is driven by an AND2 of the
chain's last flop and ``scan_en``, so that the port is 0 outside shift. The
chain trace of ``tests/scan/trace_chains.py`` followed buffers and
inverters only, so it stopped at that gate, and every tile chain failed to
trace with "the chain reaches nothing" after its last flop.

Fix
---

The trace now passes an AND2 when its other input is the ``scan_en`` port,
reached backwards through buffers and an even number of inverters, and
counts such gates for each chain. An AND2 on any other net, or on the
enable inverted, still ends the chain there. On the placed netlist of
tile_place_10 the old trace failed all four chains and the new one passed
them, each through one enable gate.

The first version followed buffers alone back to the port. It passed
tile_route_1, but failed every chain of the final netlist of tile_signoff_1,
where repair had built the enable's tree from pairs of inverters
(``scan_en`` through a port buffer and two inverters to gate 0). Copies of
that netlist with gate 0's enable input moved to ``rst_n``, or to the net
after one inverter, fail chain 0 as they must.

Runs on the final netlist
-------------------------

The tile's rules of ``tools/checks.mk`` now take the final netlist
(``build/vmul_tile/final/vmul_tile.v``), and the reset check also probes
``gate_force``, the override register that the RTL added. The figures
below are those of the final netlist of tile_signoff_1, with a buffer
behind each scan output gate. tile_route_1 gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make vmul_tile-scan-sim``
     - PASS, chains of 892, 892, 892 and 893 flops, all 3,569 on a chain,
       each through one enable gate, chain 3 inverting
   * - ``make vmul_tile-scan-sim-fault`` (chain 1 cut, two links of chain
       2 swapped)
     - FAIL as it must, on chains 1 and 2
   * - ``make vmul_tile-xcheck``
     - PASS on the synthesized and the final netlist, 2,304 samples of
       ``scan_out``, 6 registers and 11 clock gates, none unknown
   * - ``make vmul_tile-xcheck-fault`` (``rst_n`` held off)
     - FAIL as it must

Not run: the cluster's scan shift and reset checks, which still take the
tile's placed netlist.
