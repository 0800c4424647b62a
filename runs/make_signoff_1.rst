make_signoff_1: make signoff from a clean checkout
===================================================

A fresh clone of commit d3c5dc8 with an empty build folder ran
``make signoff THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in 72
minutes: 12 minutes to build both levels and their hand-off folders, both
levels' whole sign-off side by side, and then the project's own checks.
Both levels' rows in ``runs/signoff.csv`` come from this run. The tile
signed off, and the top failed on ``drc`` and ``levels``::

    PASS  drc          3 of 3 items passed, 1068 s
    PASS  mutants      2 of 2 items passed, 1111 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  mutants      3 of 3 items passed, 2094 s
    FAIL  drc          3 of 4 items passed, 3706 s
            fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' at (378.16, 99.40) in vmul_top, (434.65, 99.40) in vmul_top, (320.60, 99.40) in vmul_top and 1 more; stock blocks have none
    FAIL  levels       0 of 1 items passed, 0 s
            fail vmul_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL vmul_top (not signed off): 27 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

Afterwards ``signoff run signoff/vmul_tile.toml -j 4 --release --out
build/signoff-tile-release`` in the same checkout held the tile to the
release bars and to the row just written::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vmul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top was not run with ``--release``.

Causes of the top's misses
--------------------------

- ``drc``: each marker lies between two V4 cuts on one tile pin, 24 nm
  apart against the deck's 33 nm. One is the tile's own via at the pin's
  outer end (tile y 0 to 0.024 um), the other the top's via onto the same
  pin from M4 (tile y 0.048 to 0.072 um), as the merged GDS shows at
  (378.156, 99.396). The tile's abstract carries no cut layers, so the top's
  router could not see the tile's via. Four pins of 2,312 were hit.
- ``levels``: the top's check looks for the tile's whole run under
  ``build/signoff``, and ``make signoff`` wrote it to
  ``build/signoff-tile-full``. The rule now writes both runs into
  sign-off's own folders.

Both stand in ``signoff/pending``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, tile and cluster (``vmul_tile-scan-sim``, ``vmul_top-scan-sim``)
     - PASS, 4 and 37 chains shifted on the final netlists, through the
       top's lock-up latches
   * - Four-state reset (``vmul_tile-xcheck``, ``vmul_top-xcheck``)
     - PASS on 2 netlists at each level
   * - Flat timing, ``func`` and ``shift``
     - setup 1.4 ps at SS, hold 21.1 ps at SS and 7.3 ps at FF, staging to
       tiles 19.7 ps at FF, nothing passed by
   * - IR sum at 1.25 times power, both levels added
     - 0.92% VDD (top 0.59%, tile 0.33%), 0.92% VSS (top 0.60%, tile
       0.32%), against 3%
   * - Floorplan and scan (``check-floorplan``)
     - 24 passed, 0 failed
   * - Threshold mix (``vt-share``)
     - SLVT 4.1% of the tile's placed cells, 2.1% of the top's; 2 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack, SS
     - 14.2 ps
     - 25.3 ps
   * - Hold slack, FF
     - 7.2 ps
     - 5.9 ps
   * - Drop at 1.0 times the power virus, worst rail
     - 0.263%
     - 0.480%
   * - Power-virus power, TT
     - 20.99 mW
     - 20.72 mW of its own
   * - Mean clock latency at SS, skew
     - 224.3 ps, 15.8 ps
     - 467.7 ps, 88.6 ps
   * - Placed cells
     - 28,302
     - 19,289 (19,297 in the layout's own count)

Hot spots
---------

``scripts/hot_spots.py`` named the hot spots of both levels from this
run's maps, its final DEFs and sign-off's instance power, at 70% of each
rail's peak; ``doc/ir_hotspots_tile.png`` and ``doc/ir_hotspots_top.png``
show them::

    hot_spots: VDD: peak 0.263% at FILLER_32_1388 (75.52, 9.45), median 0.051%, 8 hot spots of bins at 70% of the peak or more
    hot_spots: VDD spot 1: x 62.1 to 86.4, y 5.4 to 13.5 um (14 bins), peak 0.263% = 5.15 x median at rebuffer852 (u_pp), power density 3.22 x mean, 43% over the trees, 5 clock cells; power under it: u_pp 36%, R2 registers 21%, u_tree_hi 14%, u_merge 8%
    hot_spots: VSS spot 1: x 64.8 to 83.7, y 5.4 to 10.8 um (12 bins), peak 0.258% = 4.97 x median at rebuffer865 (u_pp), power density 3.29 x mean, 33% over the trees, 4 clock cells; power under it: u_pp 38%, R2 registers 23%, u_tree_hi 13%, u_merge 7%

    hot_spots: VDD spot 1: x 126.9 to 216.0, y 86.4 to 99.9 um (109 bins), peak 0.473% = 2.27 x median at rebuffer6522 (u_reduce), power density 21.38 x mean, 6% over the trees, 50 clock cells; power under it: u_stage 32%, u_reduce 22%, vmul_top (other) 21%, u_writeback 15%
    hot_spots: VSS spot 1: x 162.0 to 216.0, y 83.7 to 99.9 um (71 bins), peak 0.480% = 2.31 x median at hold15133 (u_stage), power density 21.81 x mean, 14% over the trees, 34 clock cells; power under it: u_reduce 28%, u_stage 26%, u_writeback 20%, vmul_top (other) 18%

The tile's worst spots lie in its south rows over the partial products,
the high tree and the R2 registers, as in ir_hotspots_1. The top's lie in
the middle of the spine over the staging, reduction and writeback logic;
the top's mean power density counts the tiles' area, so its density ratio
is high by that. None has been cleared in this layout.

Earlier attempts
----------------

- The same command with ``SIGNOFF_ARGS="--record --release"`` built both
  levels and ran the own checks, but sign-off refused the pair of flags
  (``CI and releases compare figures with the record; write it in a run of
  your own``), and the IR sum then had no maps.
- ``--record`` runs of both levels side by side on commit 493953f: the
  tile's RTL reader passed its 15 minutes under the load (``rtl`` and
  ``mutants`` ERROR), and the top's netlist checks stopped on a lock-up
  latch whose output net had the latch's own name. Both were stopped; the
  latches' nets are now named apart and sign-off's tools get twice their
  time (``patience = 2``).
