top_route_2: the top's own tile abstract, repair on extracted wires and higher effort
===================================================================================

The tile's second routed layout (views of 07:23, tile_signoff_2) was
taken by the top with ``make THREADS=5 vmul_top-finish``. Three faults
showed on the way, each fixed in turn.

Cause and fix
-------------

The tile's new abstract left ``out_res[34]`` of all eight tiles without
an access point, in both orientations, also with M6 opened over the
tiles. Its M5 obstruction along the pin row runs from 47.136 to 64.68 um,
and a tile wire 0.06 um beside the pin closes the last side. The top now
writes its own abstract of the tile from the tile's final database with
the shapes near the edge as drawn (848 kB, the 13 reserved bands intact),
and sign-off's ``[[macro]]`` names it. Every pin then has access, the
router left no marker, and M6 can be closed over the whole tile again:
the top's routing has no M6 segment over a tile or in a band corridor.

Flat timing then read hold into the staging registers at -15.0 ps at FF,
from the operand ports, where the repair at global routing had left it
met::

  u_stage.stage_a[402]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  300.0  285.0  -15.0 (VIOLATED)

The top now repairs once more on the extracted routes with the tile's
routing hook, which met hold but left setup at -9.19 ps on the issue
port's paths into the scoreboard's source compare::

  iss_op[18] (in)                                961.4
  load_slew16686/Y ... load_slew7963/Y          1113.1   (4 buffers)
  u_scoreboard.source_hazard[0]$_DFF_P_/D       1372.9   slack -12.0 (flat)

A setup margin of 20 ps at global routing moved nothing (-8.27 ps).
The tree, global routing and detailed routing stages now repair at the
tools' higher effort, which closed these paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - own abstract
     - and repair on extracted wires
     - and higher effort
   * - Setup WNS after routing (SS)
     - -12.49 ps
     - -9.19 ps
     - 7.99 ps
   * - Hold WNS after routing
     - -11.21 ps
     - 5.50 ps
     - 5.66 ps
   * - Router markers
     - 0
     - 0
     - 0
   * - Hold buffers in the final netlist
     - 4,650
     - 5,593
     - 4,650

The final layout has 20,164 cells with the tiles (62,100.7 um2 of
cells), 10.1% SLVT among the top's cells, and global routing left 99
tracks over the adjusted capacity on 99 edges, all with free tracks.
The run was made twice from a clean digest with the same result.

Flat timing
-----------

``make flat-timing FLAT_ACCEPT='g_lane*.u_tile/scan_out_gate_*/Y'``
read the final top with the tile's final netlist and parasitics under
each of its eight instances. The tile's parasitics miss the 32 nets
between its scan output gates and buffers, whose bracketed names the
timer does not find, so the run fails without the named exception::

  flat_timing: 73 drivers without parasitics, 32 of them with loads
  flat_timing: FAIL, no parasitics on {g_lane[0].u_tile/scan_out_gate_0_clk/Y} ...

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Between registers
     - Hold at SS
     - Hold at FF
   * - ``func``
     - 8.9 ps
     - 21.3 ps
     - 20.4 ps
     - 3.8 ps
   * - ``shift``
     - 3890.0 ps
     - 9078.3 ps
     - 20.4 ps
     - 3.8 ps

The 1,712 staging-to-tile paths meet hold by 41.8 ps at FF and 90.5 ps at
SS, and setup by 143.4 ps, and none of the top's 4,650 hold buffers lies
on them. The port budgets of a flat run count from a mean clock arrival
that includes the tiles' 28,552 registers, so the port paths read worse
there than at the top, where the specification places the budgets.
