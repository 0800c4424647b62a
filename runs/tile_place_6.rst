tile_place_6: port budgets from the top's placement
===================================================

The first port budgets were estimates. The top's placement top_place_3,
timed at SS with ideal clocks over the tile's views, gave the latest
arrivals at the eight tiles' inputs and the time that the cross-lane
reduction needs after ``out_res``::

  in_a, in_b, in_c   247 ps   (g_lane[4].u_tile/in_c[31])
  in_ctrl            731 ps   (g_lane[7].u_tile/in_ctrl[6])
  in_valid           796 ps   (g_lane[7].u_tile/in_valid)
  rst_n              381 ps
  cg_force           613 ps
  g_lane[7].u_tile/out_res[62] ^ 284.6 -> u_reduce.reduce_lanes[63]/D 838.4,
  library setup time -49.0, slack (MET) 27.6

The issue control thus arrived 400 ps later than the estimate of 350 ps,
and the reduction needed 603 ps after the tile's pin where the estimate
had given it 350 ps. The tile needed 80 to 135 ps behind its inputs, and
322 ps ahead of ``out_res`` because R6 sat at the final adder rather than
at the pins.

Fix
---

The budgets now follow the top (``constraints/vmul_tile.sdc``, Port
budgets): 300 ps on the operands, 750 ps on in_valid and in_ctrl, 450 ps
on rst_n, 650 ps on cg_force and 600 ps on out_res, with the same figures
in the sign-off configuration. in_valid is 46 ps under the top's latest
arrival, which the top has to gain. With the output budget the placement
moves R6 to the port edge, and the tile's part of the ``out_res`` path
falls from 322 to 261 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_4
     - tile_place_6
   * - Setup WNS and TNS
     - 21.6 ps, 0
     - 9.9 ps, 0
   * - Worst slack into R1 (input paths)
     - 419.3 ps
     - 61.0 ps
   * - Worst slack at out_res (port)
     - 242.5 ps
     - 53.8 ps
   * - Worst slack into R3, E2
     - 22.1 ps
     - 9.9 ps
   * - Worst slack into R6, E5
     - 21.6 ps
     - 13.9 ps
   * - Cell area
     - 3789.0 um2
     - 3794.3 um2
   * - SLVT share
     - 3.4%
     - 5.2%

The early sign-off passes on the new layout, and the placed netlist is
proved equal to the RTL. Missed here: the setup repair, which times clock
gate enables against the tree to come, left the enable of the input
registers' clock gate at -86.8 ps; tile_place_8 to tile_place_10 follow it
up and move in_valid to 600 ps.
