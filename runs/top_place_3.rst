top_place_3 and top_ir_2: the committed top RTL with the middle fence
=====================================================================

The top RTL as committed in e3fb1d3 was placed with ``make vmul_top-place
vmul_top-ir``, over the tile's views written from its placed database of
the same hour. Two faults of the flow showed on the way.

Cause and fix
-------------

The fence for the scoreboard and the reduction was made in the floorplan
step, before the scan swap. The swap makes every flop anew, so the new
flops left the fence's group, and 637 of its 670 cells were placed where
their connections pulled them::

  check_floorplan: top.middle: FAIL, 278 cells of the scoreboard and the reduction's sum within 85.1 um of the spine's middle

The fence is now made just before global placement. It holds the
scoreboard and the registers of lanes 0 and 1 of the reduction, which
take the carry-save sum of all eight lanes; the other lanes' registers
were fenced before and now stay by their columns.

The scan stitch then stopped on the pclk chain::

  Error: global_place.tcl, 78 scan_stitch: chain on pclk can only end on u_apb_regs.u_ack_sync.stage1$_DFF_P_

Its search for another chain end matched each instance name as a pattern
against the list of patterns, so it never moved the end. It now matches
the patterns against the name, and the chain ends on another pclk flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_2 (earlier RTL)
     - top_place_3
   * - Setup WNS
     - 42.2 ps
     - 7.9 ps
   * - Cells (the tiles counted, taps not)
     - 13451
     - 13792
   * - Fenced cells mid spine
     - none (fence empty after the swap)
     - 284, within 12.1 um of the middle
   * - SLVT share (vt_share)
     - 4.6%
     - 4.6%
   * - Spine rows used (vt_share)
     - 22.6%
     - 22.9%
   * - Worst static drop (ir_estimate)
     - 1.40% VDD, 1.27% VSS
     - 1.28% VDD, 1.06% VSS

The worst paths are the issue word's source fields into the scoreboard's
compare, from the middle of the north edge to the fence::

  iss_op[19] (input port clocked by clk) -> u_scoreboard.source_hazard[0]     7.9 ps
  iss_op[20] (input port clocked by clk) -> u_scoreboard.source_select[0][0]  17.8 ps
  u_stage.stage_valid -> g_lane[7].u_tile/in_valid                            38.7 ps

The power for top_ir_2 is estimated as in top_ir_1: tiles 22.73 mW each,
the top's cells 17.32 mW, the cluster 199.2 mW.

Not checked
-----------

As in top_place_1: no hold, clock tree, routing or equivalence, and the
tile's views come from its placed database.
