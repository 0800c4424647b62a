release_1_2: release 1.2 against release 1.1
============================================

Release 1.1 is make_signoff_11 (``--release`` from a clean checkout of
18c6358) and release 1.2 is make_signoff_14 (``--release`` from a clean
checkout of bbb6755). Both build the tile and release 1.1's top with the
same final DEF sums, and release 1.2 adds the metal-only change of the top
(eco_1), which its sign-off judges with ``frozen`` against 1.1's final DEF.
Each figure was read by ``scripts/run_figures.py`` from the run's build
folder and make log, with ``--top-change eco`` for release 1.2, so that
the top's summary, flat timing and spare list come from the changed
layout. The table below was written by ``scripts/run_figures.py --table
runs/make_signoff_11_figures.json runs/make_signoff_14_figures.json``.

.. Written by scripts/run_figures.py --table from make_signoff_11 and make_signoff_14.

.. list-table::
   :header-rows: 1

   * - Figure
     - make_signoff_11
     - make_signoff_14
   * - Tile sign-off
     - PASS
     - PASS
   * - Tile setup at SS
     - 21.41 ps
     - 21.41 ps
   * - Tile hold at SS
     - 18.34 ps
     - 18.34 ps
   * - Tile hold at TT
     - 13.72 ps
     - 13.72 ps
   * - Tile hold at FF
     - 8.43 ps
     - 8.43 ps
   * - Tile func setup at SS
     - 21.41 ps
     - 21.41 ps
   * - Tile func hold at SS
     - 18.34 ps
     - 18.34 ps
   * - Tile func hold at TT
     - 13.72 ps
     - 13.72 ps
   * - Tile func hold at FF
     - 8.43 ps
     - 8.43 ps
   * - Tile shift setup at SS
     - 3779.87 ps
     - 3779.87 ps
   * - Tile shift hold at SS
     - 18.34 ps
     - 18.34 ps
   * - Tile shift hold at TT
     - 13.72 ps
     - 13.72 ps
   * - Tile shift hold at FF
     - 8.43 ps
     - 8.43 ps
   * - Tile TNS at SS
     - 0.0 ps
     - 0.0 ps
   * - Top sign-off
     - PASS
     - PASS
   * - Top setup at SS
     - 39.01 ps
     - 38.98 ps (lower)
   * - Top hold at SS
     - 29.12 ps
     - 29.14 ps
   * - Top hold at TT
     - 19.73 ps
     - 19.73 ps (lower)
   * - Top hold at FF
     - 10.86 ps
     - 10.86 ps
   * - Top func setup at SS
     - 39.01 ps
     - 38.98 ps (lower)
   * - Top func hold at SS
     - 29.12 ps
     - 29.14 ps
   * - Top func hold at TT
     - 19.73 ps
     - 19.73 ps (lower)
   * - Top func hold at FF
     - 10.86 ps
     - 10.86 ps
   * - Top shift setup at SS
     - 4140.99 ps
     - 4056.10 ps (lower)
   * - Top shift hold at SS
     - 29.12 ps
     - 29.14 ps
   * - Top shift hold at TT
     - 19.73 ps
     - 19.73 ps (lower)
   * - Top shift hold at FF
     - 10.88 ps
     - 10.86 ps (lower)
   * - Top TNS at SS
     - 0.0 ps
     - 0.0 ps
   * - Flat setup at SS
     - 30.1 ps
     - 30.1 ps
   * - Flat hold at SS
     - 26.1 ps
     - 26.1 ps
   * - Flat hold at FF
     - 8.8 ps
     - 8.8 ps
   * - Flat func setup at SS
     - 30.1 ps
     - 30.1 ps
   * - Flat func hold at SS
     - 26.1 ps
     - 26.1 ps
   * - Flat func hold at FF
     - 8.8 ps
     - 8.8 ps
   * - Flat shift setup at SS
     - 4132.3 ps
     - 4043.8 ps (lower)
   * - Flat shift hold at SS
     - 26.1 ps
     - 26.1 ps
   * - Flat shift hold at FF
     - 8.8 ps
     - 8.8 ps
   * - Tile global routing overflow (tracks)
     - 3
     - 3
   * - Tile router violations, deck markers
     - 0, 0
     - 0, 0
   * - Tile peak drop VDD, VSS at 1.0x
     - 0.163%, 0.174%
     - 0.163%, 0.174%
   * - Tile median drop VDD, VSS at 1.0x
     - 0.022%, 0.022%
     - 0.022%, 0.022%
   * - Tile power at the power virus
     - 21.01 mW
     - 21.01 mW
   * - Tile placed cells (spares among them)
     - 26,475 (240)
     - 26,475 (240)
   * - Tile final cells
     - 28,577
     - 28,577
   * - Tile utilization of the rows, functional / with spares
     - 52.7% / 53.2%
     - 52.7% / 53.2%
   * - Top global routing overflow (tracks)
     - 112
     - 112
   * - Top router violations, deck markers
     - 0, 0
     - 0, 0
   * - Top peak drop VDD, VSS at 1.0x
     - 0.690%, 0.876%
     - 0.690%, 0.876%
   * - Top median drop VDD, VSS at 1.0x
     - 0.429%, 0.488%
     - 0.429%, 0.488%
   * - Top power at the power virus
     - 188.30 mW
     - 188.30 mW
   * - Top placed cells (spares among them)
     - 12,895 (192)
     - 12,895 (192)
   * - Top final cells
     - 18,712
     - 18,712
   * - Top utilization of the rows, functional / with spares
     - 20.6% / 20.9%
     - 20.6% / 20.9%
   * - IR sum at 1.25x, VDD / VSS
     - 1.07% / 1.31%
     - 1.07% / 1.31%
   * - Top frozen: cells added, removed, resized, moved; nets rerouted
     - not recorded
     - 0, 0, 0, 0; 24
   * - Tile spare clusters untouched
     - 15
     - 15
   * - Tile spare logic cells taken, left
     - 0, 210
     - 0, 210
   * - Top spare cluster 0: logic cells taken, left
     - 0, 14
     - 11, 3
   * - Top spare clusters untouched
     - 12
     - 11
   * - Top spare logic cells taken, left
     - 0, 168
     - 11, 157

Figures below 1.1's
-------------------

Four figures of the top are lower in release 1.2. None is the limit's
concern, but each is named here with its path:

.. list-table::
   :header-rows: 1
   :widths: 22 16 32 30

   * - Figure
     - 1.1 / 1.2
     - Path
     - Cause, and why metal does not win it back
   * - Setup at SS, func (level worst)
     - 39.007 / 38.982 ps
     - ``opnd_a[136]`` to ``u_stage.stage_a[136]``, the same path in both
     - The port budgets count from the register whose clock arrival lies
       nearest the mean, which with the spare flop's data pin driven is
       ``u_writeback.wb_data[333]`` instead of ``wb_data[334]``
       (``effective.sdc``). No wire of the path changed, so no metal edit
       reaches it.
   * - Setup at SS, shift
     - 4141.0 / 4056.1 ps
     - ``apb_paddr[11]`` to ``u_apb_regs.apb_prdata[8]``, before to
       ``apb_prdata[2]``
     - The path now runs through the change's XNOR2 in cluster 0 (57.5
       ps) and its wires to and from the cluster, 8 to 12 um from the
       register. Both are the change itself, and the register and the
       cluster keep their places.
   * - Hold at FF, shift
     - 10.881 / 10.857 ps
     - ``opnd_c[327]`` to ``u_stage.stage_c[327]``, the same path
     - The same reference register as the func setup above; the level's
       hold at FF, 10.857 ps in func, is unchanged.
   * - Hold at TT
     - 19.731 / 19.729 ps
     - ``apb_paddr[2]`` to ``u_apb_regs.pending_word[0]``, the same path
     - The capture clock arrives 0.1 ps later, because the ``pclk`` root
       net gained 0.015 fF of coupling from the wires routed again beside
       it. Moving those wires could win back 0.002 ps, which was not
       tried.

Every other timing figure, drop, power, cell count and router or deck
count is equal. The flat shift setup falls with the top's (4132.3 to
4043.8 ps, the same path). Global routing overflow is 1.1's, because the
change routes its 24 nets incrementally without a new global route of the
design, and the router reports no violation on them.

Spare cells and the change
--------------------------

Cluster 0 gave eleven of its fourteen logic cells (``frozen`` counts 0
cells added, removed, resized or moved and 24 nets routed again), and its
clock gate and two buffers are left. The other eleven clusters of the top
and all fifteen of the tile are untouched, 157 logic cells of the top's
168 and all 210 of the tile's. The taken cells are marked in the 1.2
``spare_cells.txt``.

Release 1.1's configuration
---------------------------

``make vmul_top-1.1-signoff`` ran the released top's own configuration,
``signoff/vmul_top.toml``, on the rebuilt 1.1 layout in the working build
(same DEF sums), after make_signoff_13 had written release 1.2's rows. It
passed 29 checks and failed ``record`` alone::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 296, recorded as 300 (within 0.02)
    SIGNOFF FAIL vmul_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Both configurations sign off under the name ``vmul_top``, the name of the
locked limits that both include, so ``runs/signoff.csv`` holds one set of
rows for them, now release 1.2's. Release 1.1's rows stand in the file at
its commit (18c6358). A separate name would keep both sets, but sign-off's
``lock`` then no longer checks that the configuration includes the locked
limits of its name (a trial with ``vmul_top-eco`` gave ``lock`` one item
instead of two), so the name was kept.
