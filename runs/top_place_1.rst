top_place_1 and top_place_2: first placement of the top
=======================================================

The top was synthesized over the tile's slow timing view and placed on its
floorplan, with the eight tiles as hardened blocks from the tile's placed
abstract (97.2 x 64.8 um). The run was ``make vmul_top-place`` with three
threads, in the flow's own mode (scan_en free, functional clocks).

Cause
-----

Of 200 failing endpoints in top_place_1, all but a dozen were scan paths.
The constraints gave the scan ports half of the 943 ps period in every
mode, so scan_en reached the scan enables of 2,900 flops over the whole
spine with 471.5 ps already spent, and the tile chains ran from each
tile's last flop to the west edge against a 471.5 ps output delay::

  Startpoint: g_lane[3].u_tile (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[17] (output port clocked by clk)
     1   22.7  233.4  232.3  232.3 ^ g_lane[3].u_tile/scan_out[0] (vmul_tile)
     1   10.5   87.8   83.6  758.2 ^ load_slew7142/Y (BUFx2_ASAP7_75t_R)
                     -471.5  443.5   output external delay
                            -324.0   slack (VIOLATED)

   34 u_stage.stage_a[*]$_DFF_P_/SE
   24 scan_out[*]

Fix
---

Scan ports now take half of the clock's period in shift mode only, where
the chains are used, and a tenth of it in the other modes, where only the
tile-to-edge paths remain. In top_place_2 the worst path is the issue
word into the scoreboard's source compare::

  iss_op[21] (input port clocked by clk) -> u_scoreboard.source_select[1][2]  42.2 ps
  u_scoreboard.table_layout[1][1] -> u_status_sync.err_count[31]              48.8 ps

Between the two runs the M7 same-rail pitch also moved from 5.856 to
5.184 um and the spine's M5 pitch halved (see top_ir_1), which moved no
path.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_1
     - top_place_2
   * - Setup WNS
     - -324.0 ps
     - 42.2 ps
   * - Setup TNS
     - -8083.6 ps
     - 0.0 ps
   * - Failing endpoints
     - 200
     - 0
   * - Cells (the tiles counted, taps not)
     - 13668
     - 13451
   * - SLVT share
     - 9.1%
     - 4.6%

Not checked
-----------

Hold, the clock tree, routing and the functional equivalence of the
placed top were not run. The equivalence job refuses the netlist because
it has no model of the tile (candidate-undefined-module). Placement timing
rests on the tile's slow view written from its placed, not routed,
database.
