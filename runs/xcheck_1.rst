xcheck_1: four-state reset check of both levels
===============================================

``make vmul_tile-xcheck`` and ``make vmul_top-xcheck`` were run on the
synthesized and placed netlists of tile_place_4 and top_place_3. At the top
each netlist was simulated with the tile's netlist of the same stage.

Every flop starts unknown. Each reset is held low for its stated stages
(``rst_n`` 3 cycles at the top and 1 in the tile, ``presetn`` 1 ``pclk``
cycle), with ``clk`` at 943 ps and ``pclk`` at 10 ns, apart in phase. Every
input that a valid or select qualifies is left unknown, with ``iss_valid``,
``in_valid`` and ``apb_psel`` low and ``scan_en`` 0. After the resets'
stages the outputs are sampled in both clock phases for 128 cycles at the
top and 64 in the tile.

At the top the checked outputs are ``wb_valid``, ``wb_tag``, ``wb_err``,
``wb_data``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``. In the tile
``out_res`` carries data that is undefined after reset, so the only control
output is ``scan_out``. The tile check also probes the five registers that
``rst_n`` defines (``reset_n``, ``r1_valid`` to ``r4_valid``) and the
outputs of all eleven clock gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Samples
     - Unknown
     - Result
   * - tile
     - synthesized
     - 2176
     - 0
     - PASS
   * - tile
     - placed
     - 2176
     - 128, ``scan_out`` in every sample
     - FAIL
   * - top
     - synthesized
     - 1792
     - 0
     - PASS
   * - top
     - placed
     - 1792
     - 0
     - PASS

::

  xcheck: vmul_tile, unknown: scan_out, first in cycle 0 high
  xcheck: vmul_tile, 2176 samples, 128 unknown
  xcheck: vmul_top, scan_out unknown in 256 of 256 samples, not judged

The placed tile fails because the stitch drives each ``scan_out`` through a
buffer from the last flop of its chain, a datapath register (tree, R4 or
accumulator entry) that reset does not define. In the synthesized netlist the outputs are
still tied low. The same holds for the top's 37 scan outputs, which are
not among the top's checked outputs. The miss stays open and
``vmul_tile-xcheck`` fails until the stitch changes. Either of two fixes
would clear it: an AND of the chain's end with ``scan_en`` in place of the
stitch's output buffer, which holds ``scan_out`` at 0 outside shift, or
each chain ending on one of the five flops that ``rst_n`` defines.

Bad inputs
----------

``make vmul_tile-xcheck-fault`` and ``make vmul_top-xcheck-fault`` run the
check on the synthesized netlists with ``rst_n`` never asserted
(``XCHECK_HOLD_OFF=presetn`` holds off the APB reset instead). Each failed.

.. list-table::
   :header-rows: 1

   * - Level
     - Reset held off
     - Unknown samples
     - First unknown
   * - tile
     - ``rst_n``
     - 17 of 2176
     - ``r4_valid``, the stage and entry clock gates
   * - top
     - ``rst_n``
     - 256 of 1792
     - ``wb_data`` in every sample
   * - top
     - ``presetn``
     - 768 of 1792
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` in every sample

Without ``rst_n`` the tile's valid bits clear themselves within a few
cycles of idle input, and so do ``wb_valid``, ``wb_tag`` and ``wb_err`` at
the top. The lane clock gates of ``wb_data`` open only for a result, in the
cycle after one, during reset or with ``CG_FORCE``, so the bus stays
unknown.

Not covered
-----------

The simulation has no delays. A reset shorter than its stated stages, a
reset of one domain while the other runs, and resets in mid-traffic are the
testbenches' part and are not run here.
