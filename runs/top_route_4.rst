top_route_4: the top over the tile with deep pins
=================================================

The top was built again with ``make THREADS=4 vmul_top-final`` over the
tile of tile_pins_1: pins 0.3 um deep, the pin row blocked one M5 track at
a time, the abstract's pin row redrawn from the pins, and timing views with
arcs to the scan outputs. Two changes of the top's constraints came with
it. The tiles' views now carry ``scan_en`` to ``scan_out``, which in the
layout's mode ran through both trees of ``scan_en`` and missed by 405.8 ps
after the clock tree, so scan_en's paths to every scan output are dropped
in that mode, as they already were for the pclk chain. Neither sign-off
mode has them, since both hold ``scan_en``. The scan ports then get a
tenth of the period in the layout's mode as in ``func``, because the
tiles' scan outputs missed half of it by up to 77.8 ps.

``signoff run signoff/vmul_top.toml --only routing,constrained,slack,clocks,electrical,sdc,exceptions``
passed every item but the two pending rows, under which nothing failed
any more::

    FAIL  routing      6 of 7 items passed, 1034 s
            fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row vmul_top:routing:rules/Lef58EolKeepOut/M5: remove the row
    FAIL  constrained  19 of 20 items passed, 1248 s
            fail pending/endpoints/*: nothing fails under the pending row vmul_top:constrained:endpoints/*: remove the row

Both rows were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_3 / top_signoff_3
     - top_route_4
   * - M5 end-of-line markers at the tiles' pins (sign-off's router check)
     - 2,976
     - 0
   * - Router violations after detailed routing
     - 0
     - 0 (2,238 M5 spacing markers with the band as wide obstructions)
   * - Unconstrained endpoints
     - 32
     - 0
   * - Setup and hold slack, sign-off
     - 1.3, 5.1 ps
     - 5.1, 5.2 ps
   * - Cells with the tiles
     - 23,082
     - 20,638
   * - Hold buffers: staging, shift, reduction, other
     - 4,714, 1,108, 527, 1,058
     - 2,986, 1,305, 667, 145

Flat timing
-----------

``make flat-timing`` read the top and every tile with parasitics on every
driver that has loads (74 drivers without, none with loads) and passed
nothing by:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Hold at FF between registers
   * - ``func``
     - 19.4 ps
     - 0.7 ps
     - -1.7 ps
     - 7.3 ps
   * - ``shift``
     - 4195.5 ps
     - 0.7 ps
     - -1.7 ps
     - 7.3 ps

The 15 misses at FF run from the operand ports into the staging registers
(``u_stage.stage_a[290]`` worst). In the flat run the ports count from a
mean arrival that the tiles' registers move later, and the staging
registers are clocked behind their lanes' gates. With one tile net's
parasitics taken out of a copy of the tile's SPEF the script stopped::

    flat_timing: 82 drivers without parasitics, 8 of them with loads
    flat_timing: FAIL, no parasitics on {g_lane[0].u_tile/scan_out_gate_0_clk/Y} ...
