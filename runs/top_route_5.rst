top_route_5: the clock plan over the tile with deep pins
========================================================

The top's clock plan of top_clock_1 was built over the tile of tile_pins_1
with ``make THREADS=4 vmul_top-final``: the staging registers' clock gates
one tree level higher, the top's chains ordered along the tree with lock-up
latches, and scan_en's setup dropped in the layout's mode. Two layouts
were built from the same commit, with and without a buffer before each
tile's clock pin (``TOP_TILE_CLOCK_BUFFER``; the second by
``TOP_TILE_CLOCK_BUFFER=`` on the command line). Hold buffers are counted
by ``make vmul_top-hold-buffers HOLD_STAGE=6_final``. Slack is the layout
flow's own report, in the layout's mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_4 (no clock plan)
     - with the tile clock buffer
     - without it (kept)
   * - Setup, SS
     - 11.8 ps
     - 9.5 ps
     - 25.5 ps
   * - Hold
     - 5.4 ps
     - 5.1 ps
     - 5.1 ps
   * - Cells with the tiles
     - 20,638
     - 19,104
     - 19,297
   * - Hold buffers, total
     - 5,103
     - 3,735
     - 3,552
   * - staging registers, from the operand and issue ports
     - 2,986
     - 3,301
     - 3,299
   * - shift paths
     - 1,305
     - 11
     - 13
   * - reduction and writeback, from ``out_res``
     - 667
     - 1
     - 225
   * - other (most into the tiles' inputs with the buffer)
     - 145
     - 422
     - 15

With the tile of tile_pins_1 the tiles' registers sit later than with the
views that top_clock_1 was tuned on, and the buffer pushed them further:
the paths from the early staging registers into the tiles then needed 407
more hold buffers and ``out_res`` 224 fewer, 183 more in all, and setup
lost 16 ps. The buffer is left out.

``signoff run signoff/vmul_top.toml --only routing,constrained,slack,clocks,electrical,sdc,exceptions``
on the kept layout::

    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  routing      6 of 6 items passed, 684 s
    PASS  clocks       16 of 16 items passed, 728 s
    PASS  exceptions   3 of 3 items passed, 728 s
    PASS  constrained  19 of 19 items passed, 729 s
    PASS  sdc          21 of 21 items passed, 732 s
    figures: ... setup_slack_ns=0.025347 hold_slack_ns=0.005886 timed_endpoints=16851 exceptions=6 excepted_endpoints=296

Flat timing
-----------

``make flat-timing`` on the kept layout, with nothing passed by (70
drivers without parasitics, none with loads):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Staging to tiles, hold at FF
   * - ``func``
     - 1.4 ps
     - 21.1 ps
     - 7.3 ps
     - 19.7 ps
   * - ``shift``
     - 4179.4 ps
     - 21.1 ps
     - 7.3 ps
     - 19.7 ps

Every flat figure is met, so the flat-timing row leaves the pending list.
With the staging registers one tree level earlier, the operand ports' hold
into them is met at FF, where top_route_4 missed by 1.7 ps.

Worst setup paths
-----------------

The worst setup paths at SS in ``func`` all end at staging registers and
start at the ports. ``opnd_c[52]`` into ``u_stage.stage_c[52]`` meets by
25.3 ps: the 515 ps budget leaves 297 ps, and the input buffer and five
hold buffers take 209 ps of it, so the hold padding for the ports' 0 ps
least delay decides the path. Next, ``iss_op[8]`` into
``u_stage.stage_b[338]`` meets by 25.5 ps: the 380 ps budget leaves about
400 ps, the issue decode and its fan-out to the operand gates take 217
ps, and three hold buffers 98 ps. The ports count from the lock-up latch
nearest the mean arrival (``scan_lockup_clk_0_9``, 500 ps at SS).
