spares_1: spare cells tried on both levels
==========================================

The spare-cell script (``flow/scripts/spares.tcl``, commit d15075a) was
run on the working copy's build folder, which held release 1.0's build
(make_signoff_7), with 8 layout threads. The tile was taken from the
floorplan to its hand-off, and the top over that tile.

Sign-off on the placed tile
---------------------------

The placed tile had 15 clusters of 16 cells (240 spare cells, 26,475
cells placed) and no unconstrained endpoint in the export stage's check.
``signoff run --only structure,equiv,constrained,gatesim`` on a copy of
the tile's configuration with the placed DEF, in its own folder, gave::

    ERROR constrained  0 of 1 items passed, 7 s
            error run: extraction found no routed net; see .../parasitics/SS.log
    PASS  structure    6 of 6 items passed, 42 s
    PASS  equiv        5 of 5 items passed, 66 s
    PASS  gatesim      16 of 16 items passed, 188 s

``constrained`` needs a routed layout, so the early run took it on the same
DEF (``--early``)::

    PASS  placement    2 of 2 items passed, 9 s
    PASS  exceptions   3 of 3 items passed, 111 s
    PASS  constrained  19 of 19 items passed, 111 s
    PASS  sdc          20 of 20 items passed, 112 s

No check listed a spare cell, so the configuration needs no ``[[allow]]``
for them. The tied outputs are not constant outputs of the netlist, the
spare flops are proved with the rest by equivalence, their clock pins on
``clk`` leave no endpoint unconstrained, and the gate-level runs pass.

The routed tile
---------------

The tile's whole sign-off in the working copy gave SIGNOFF PASS with 28
checks. Against make_signoff_7:

=======================  =====================  ===========
Figure                   make_signoff_7         spares_1
=======================  =====================  ===========
Setup at SS              17.5 ps                19.0 ps
Hold at SS, TT, FF       14.92, 13.2, 7.9 ps    14.92, 12.3, 8.4 ps
Power (power virus)      21.02 mW               21.01 mW
Drop VDD, VSS            0.141%, 0.134%         0.160%, 0.174%
=======================  =====================  ===========

Hold at SS fell by 0.002 ps and at TT by 0.9 ps, on ``in_ctrl[9]`` into
``r1_ctrl[9]``, where the balance's aim at SS (14 ps) bounds the path. The
worst drop moved to the leaf clock buffers in the second row,
``clkbuf_leaf_1`` and ``clkbuf_leaf_3``, which now also drive the clock
pins of the five clusters in the rows above the pins.

The top
-------

The first clock tree stopped in the chain order: "a leaf of chain 1 on clk
holds only synchronizers' first stages". The spare flops changed the
tree's leaves, and the order could not keep such a leaf off a chain's end
through a lock-up latch. The order now follows such a leaf with one that
the tree reaches at most the guard (10 ps) later, with no latch, and
visits those leaves while enough others remain (pclk held three of them,
all leaves within 2 ps). The top then routed with its own timing at 47.6
ps of setup and 8.2 ps of hold, and sign-off's ``slack`` and flat timing
gave:

=======================  =====================  ===========
Figure                   make_signoff_7         spares_1
=======================  =====================  ===========
Top setup at SS          36.8 ps                49.1 ps
Top hold at SS, FF       28.4, 8.7 ps           23.3, 8.1 ps
Flat setup at SS         22.2 ps                21.1 ps
Flat hold at SS, FF      23.7, 8.0 ps           23.3, 8.2 ps
=======================  =====================  ===========

The top's least hold lay on the shift path from ``u_stage.stage_word[7]``,
an SLVT flop, into ``stage_word[0]/SI`` on the same leaf (23.3 ps at SS,
8.1 ps at FF), a scan input that the balance did not list, and then on
operand paths that the balance had taken to its aim of 22 ps at SS
(``opnd_c[62]``, 24.3 ps). Flat setup was the tiles' own path from
``r5_sum[0]`` into ``out_res[62]``, 26.9 ps in the tile alone (29.7 ps on
``out_res[54]`` in make_signoff_7).

Fixes
-----

Every scan input of the top is now an end of the balance, its aim at SS is
28.5 ps, and the tile's is 16 ps. The tile's routed repair keeps 30 ps of
setup (``LEVEL_SETUP_MARGIN``). The tile taken again through the flow with
these settings read in sign-off's ``slack``: setup 21.4 ps, hold 18.3 ps at
SS, 13.7 ps at TT and 8.4 ps at FF, and its own paths 37.4 ps at the
least. The top with these settings is first built in make_signoff_8.
