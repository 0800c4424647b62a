top_ir_1: first static IR estimate of the top
=============================================

The estimate was made on the placed top of top_place_2 with
``make vmul_top-ir``: the grid to M9, 36 bumps on the chip's 50 um grid at
(7 + 50 i, 7 + 50 j) um from the cluster's lower-left corner, VDD where
i + j is even, each feeding the M9 straps of its net that lie under its
16 um pad at four heights (200 VDD and 192 VSS points, the same points as
sign-off's [power] sources in ``signoff/vmul_top.bumps.toml``). Supply is
0.7 V at TT.

Power
-----

No power-virus simulation of a netlist exists yet, so power is estimated
without vectors at TT: every net switches in half of the cycles, the
operand ports in every cycle, and ports that the workload holds (valid,
resets, the op word, APB, scan) not at all. Glitches are not counted. The
timer's own propagation from the ports was tried first and gave a tile
48.7 mW, because it adds up the switching of every input of an XOR tree.
The tile's power comes from its placed database (25,584 instances) under
the same rule.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - One tile (virus_power on the tile's placed database)
     - 22.73 mW
   * - The top's own cells
     - 17.00 mW
   * - Cluster
     - 198.9 mW, 2.8 W/mm2

The cluster figure is about 1.7 times the 1.65 W/mm2 that the design
review assumed, so the estimate errs high.

Cause and fix
-------------

The first estimate read 1.85%, close to the top's 1.9% share. The worst
pins were the clock gates of the operand staging registers in the middle
of the spine, fed through M2 rails between M5 straps 5.4 um apart per
net; the tiles' pins saw about 4.5 to 5 mV. Rebuilding the grid on the
same placement in five ways showed that the spine's M5 pitch matters and
M6 and M7 barely do:

.. list-table::
   :header-rows: 1

   * - Grid in the spine
     - VDD drop
     - VSS drop
   * - As placed (M5 and M6 at 5.4 um, M7 at 10.368 um)
     - 1.85%
     - 1.61%
   * - M7 at 5.184 um
     - 1.79%
     - 1.55%
   * - M6 at 2.7 um and M7 at 5.184 um
     - 1.66%
     - 1.49%
   * - M5 at 2.7 um
     - 1.35%
     - 1.22%
   * - M5 at 2.7 um and M7 at 5.184 um
     - 1.30%
     - 1.16%
   * - M5 and M6 at 2.7 um and M7 at 5.184 um
     - 1.21%
     - 1.11%

M5 in the spine now stands at 2.7 um per net, which costs M5 tracks that
the spine barely uses; M6, which carries the spine's horizontal routing,
stays at 5.4 um. After placing again on the new grid::

  ir_estimate: VDD worst drop 9.83 mV (1.40%) over 14308 pins, at u_stage.g_lane[0].u_gate.u_icg
  ir_estimate: VSS worst drop 8.87 mV (1.27%) over 14308 pins, at u_stage.g_lane[5].u_gate.u_icg
  ir_estimate: PASS, 1.40% within the top's 1.90%

M7 rule
-------

A tile's supply enters only where the top's M7 straps cross its M6
straps: VDD at x = 1.944 + 5.184 n um and VSS at x = 4.536 + 5.184 n um in
tile coordinates, straps 0.544 um wide. The column pitch (103.68 um, with
6.48 um channels for the 97.2 um tile) is twenty same-rail pitches, and
5.184 um is twelve steps of 0.432 um, so any column pitch on the tiles'
placement grid keeps the rule when the tile's outline changes. The first
pitch, 5.856 um, fitted only a 105.408 um column and would have broken
once the tile widens for its 52% utilization.

Not checked
-----------

This is an estimate. It rests on a vectorless activity, on the tile's
placed (not routed) netlist, on the platform's layer resistances with M8
and M9 at 0.4 ohm a square, and on the analysis tool's model of each tile
as one current sink; it is not sign-off's ir check. The drop inside the
tiles is the tile's own 0.5% share and was not estimated here.
