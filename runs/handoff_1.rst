handoff_1: the tile's hand-off folder and a dry run of the top's
================================================================

``make`` now writes the views of each level into ``build/handoff/NAME``:
GDS, LEF, Liberty at SS, TT and FF, the netlist, the SPEF and one
constraints file for each mode, all from the level's final database. The
top's views, which were written from its placed database, now come from its
final one, with the tile's view of the same corner in each corner's session.
The views and the hand-off are each redone only when the content of their
inputs changes, and the hand-off rule fails unless every file is there and
not empty and the views come from the final database.

The tile was built from a clean build folder with ``make THREADS=3
vmul_tile-final vmul_tile-views`` and then ``make THREADS=3
vmul_tile-handoff``. The top's part was not run. It was checked only as a
dry run, ``make -n THREADS=3 all``.

The tile
--------

Synthesis and the layout flow gave the same layout as tile_signoff_2, and
global and detailed routing ended with no overflow and no violation::

  synth: cells 24345 LVT 4506 RVT 18197 SLVT 1642 (6.7%)
  cells 28323
  cell_area_um2 3990.6
  setup_wns_ps 16.6
  hold_wns_ps 6.1
  lvt_rvt_slvt 5972 19671 2680 (SLVT 9.5%)
  views: all 13 M6 bands are whole obstructions in vmul_tile.lef
  views: SS mean clock arrival at the registers 199.8 ps
  views: TT mean clock arrival at the registers 140.4 ps
  views: FF mean clock arrival at the registers 107.3 ps
  handoff: vmul_tile, 9 files in build/handoff/vmul_tile

The chains are 892, 892, 892 and 893 flops long, as in scan_sim_2. A second
``make vmul_tile-views vmul_tile-handoff`` did nothing.

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Source
   * - ``vmul_tile.gds``
     - 37.1 MB
     - the final GDS
   * - ``vmul_tile.lef``
     - 980 kB
     - the SS view's session
   * - ``vmul_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 775, 762 and 759 kB
     - one session each
   * - ``vmul_tile.v``
     - 3.4 MB
     - the final netlist, without physical cells
   * - ``vmul_tile.spef``
     - 29.6 MB
     - the SS view's session
   * - ``vmul_tile_func.sdc``, ``vmul_tile_shift.sdc``
     - 131 kB each, 887 lines
     - one session each

The three sessions extract with the kit's one set of rules, and their
SPEF files differ only in the last digit of a few values, so the hand-off
keeps one. The two constraints files differ in the ``clk`` period (943 and
10,000 ps), the case analysis on ``scan_en`` (0 and 1) and the scan ports'
budgets. Each holds one clock and 576 port delays, every one against the
reference pin ``u_acc.g_entry[0].stored_carry[126]$_DFFE_PP_/CLK``, and
names no variable, no helper and no project file. Read on the final
database and its SPEF at SS, each timed exactly as the committed
constraints with ``SDC_MODE`` set:

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Setup
     - Hold
   * - ``func``
     - committed, and hand-off
     - 16.16 ps, 16.16 ps
     - 5.86 ps, 5.86 ps
   * - ``shift``
     - committed, and hand-off
     - 3768.71 ps, 3768.71 ps
     - 5.86 ps, 5.86 ps

The check on bad inputs
-----------------------

The hand-off rule was run three times on a bad input, and failed each
time, as it must:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the rule printed
   * - ``vmul_tile_TT.lib`` emptied in the views
     - ``handoff: vmul_tile vmul_tile_TT.lib is empty``
   * - the GDS taken out of the views
     - ``handoff: vmul_tile vmul_tile.gds is missing``
   * - ``vmul_tile_VIEWS_STAGE=3_place``
     - ``handoff: vmul_tile views come from 3_place, not the final
       database`` and ``vmul_tile.gds is missing``

Each ended with ``handoff: vmul_tile FAIL, incomplete`` and exit 2, and
wrote no ``SHA256SUMS``. The placed views kept the SPEF of the routed
session before them, which the hand-off copied. The views rule now deletes
the GDS and the SPEF files before it writes the views.

The top
-------

``make -n THREADS=3 all`` lists, after the top's stages, the three views
sessions on ``6_final.odb`` with ``ADDITIONAL_LIBS`` set to the tile's SS,
TT and FF view in turn, the copy of the views and of ``6_final.v``, the two
constraints sessions, the check and ``SHA256SUMS``, and last the final
export. None of it ran. In particular, the constraints writer has not read
the top's constraints, with its two clocks and the bounds of the crossings,
and the top's views have not been written from a routed database.

Power at a random mix
---------------------

Sign-off's power check ran on the final tile with the tile testbench's
random run in place of the power virus, from a configuration under
``build/`` that adds ``workload = "+test=random +seed=3"`` to the tile's
own. The run accepted 3,000 random legal operations in 4,689 cycles, with
idle cycles between them that carry random data, and checked every result.
The power virus was run again on the same layout with the tile's own
configuration, for the comparison.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power at TT
     - Internal, switching, leakage
     - Clock
   * - Power virus, ``+test=workload`` (21.07 mW in tile_signoff_2)
     - 21.07 mW
     - 10.53, 10.50, 0.04 mW
     - 1.54 mW
   * - Random mix, ``+test=random +seed=3``
     - 8.88 mW
     - 4.79, 4.05, 0.04 mW
     - 1.02 mW

Glitch power is left out, as sign-off notes. The cluster's power at this
mix was not measured, because it needs the top's final netlist.

Pictures
--------

``scripts/layout_picture.py`` now draws hardened blocks as labelled boxes
with their pin edges, the level's own cells as one area, and only the
level's own signal wires on the chosen layers, joined into bands and
hatched, without supply straps. It was run on the tile's GDS (M6) and on
a GDS made under ``build/`` of eight copies of that tile at the cluster's
column and row positions, with no cell or wire of the top. On the second it
found the 8 tiles, their 2,312 pins and labelled the lanes in order. A
wrong block name failed it (``layout_picture: FAIL, no instance of
vmul_tail``). The cluster's picture in the README can only be drawn again
from the top's GDS, with ``make pictures``, which was not run.
