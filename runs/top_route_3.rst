top_route_3: buffered tile chains and the final layout
======================================================

The top was built again with ``make THREADS=6 vmul_top-finish`` after
each tile chain was given a held buffer beside its port (top_signoff_2).
Synthesis ran anew on the committed RTL (8,118 cells against 8,061), and
the same flow was run from a clean build folder with the same result.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_2
     - top_route_3
   * - Setup WNS after routing, SS
     - 7.99 ps
     - 0.76 ps
   * - Hold WNS after routing
     - 5.66 ps
     - 6.05 ps
   * - Cells with the tiles
     - 20,164
     - 23,082
   * - Hold buffers in the final netlist
     - 4,650
     - 7,407
   * - Router markers
     - 0
     - 0
   * - Over the adjusted routing capacity
     - 99 tracks
     - 116 tracks, all edges with free tracks

The hold buffers lie here:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Buffers
   * - Staging registers' D, from the operand and issue ports
     - 4,714
   * - Scan inputs of the top's registers (shift paths)
     - 1,108
   * - Reduction and writeback registers' D, from the tiles' ``out_res``
     - 527
   * - Tiles' inputs
     - 0
   * - Others
     - 1,058

The ports' hold counts from the mean clock arrival of the top's
registers with an input delay of 0, and the staging registers sit behind
their lanes' clock gates, later than that mean, so most of the buffers
pad the operand ports. A tree that clocks the staging registers at the
mean, or earlier, would save most of them, since those paths have about
300 ps of setup to spare.

Flat timing
-----------

With the 32 tile nets of the known parasitics fault passed by
(``FLAT_ACCEPT='g_lane*.u_tile/scan_out_gate_*/Y'``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Between registers
     - Hold at SS
     - Hold at FF
   * - ``func``
     - 16.0 ps
     - 22.9 ps
     - 2.8 ps
     - -0.3 ps (6.1 ps between registers)
   * - ``shift``
     - 4002.4 ps
     - 9079.9 ps
     - 2.8 ps
     - -0.3 ps (6.1 ps between registers)

The one hold miss runs from the issue port into ``stage_word[2]``, whose
budget the flat run counts from a mean arrival that the tiles' registers
move. The 1,712 staging-to-tile paths meet hold by 52.8 ps at FF and
110.4 ps at SS, and setup by 114.5 ps.
