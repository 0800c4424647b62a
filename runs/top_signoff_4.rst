top_signoff_4: the top with the tile's cuts in its abstract
===========================================================

In make_signoff_1 the top failed ``drc`` on four V4 cuts 24 nm from a
tile's own V4 at a pin's outer end. The tile's abstract carried no cut
layers, so the top's router could not see the tile's vias. The abstract
stage now adds the tile's V4 and V5 cuts in the pin row as obstructions
(289 V4 cuts, no V5), and the top was built again from it with ``make
THREADS=8 vmul_top-final`` over the tile of make_signoff_1. The merged GDS
then held no two V4 cuts closer than 72 nm at the four places.

Both levels were then run whole with ``--record`` on that flow (the flow
files of commit 3cd59e7), the tile
(``signoff run signoff/vmul_tile.toml -j 3 --record``) beside the top
(``signoff run signoff/vmul_top.toml -j 12 --record``), each in
sign-off's own folder::

    PASS  drc          3 of 3 items passed, 2603 s
    PASS  mutants      2 of 2 items passed, 2700 s
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  routing      6 of 6 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 2611 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail vmul_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL vmul_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top passed but ``levels``. The tile's run had been
started after the top's, into the folder where the top's check reads it,
and a run empties its folder first, so the tile's run of make_signoff_1
that had been copied there was gone and the new one had not ended. Once
the tile's run had ended, the check alone passed::

    signoff run signoff/vmul_top.toml --only levels --out build/signoff-levels
    PASS  levels       1 of 1 items passed, 6 s

``make signoff`` now runs the tile whole before the top. The top's row in
``runs/signoff.csv`` is this run's, the tile's that of the tile's run
beside it. The tile's figures equal those of make_signoff_1, and the top's
moved by the new route (setup 25.3 to 26.6 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - make_signoff_1
     - top_signoff_4
   * - V4 spacing markers
     - 4
     - 0
   * - Setup slack, SS
     - 25.3 ps
     - 26.6 ps
   * - Hold slack, FF
     - 5.9 ps
     - 5.8 ps
   * - Drop, worst rail, 1.0 times
     - 0.480%
     - 0.476%
   * - Power of the top's own cells
     - 20.72 mW
     - 20.73 mW
   * - Cells with the tiles
     - 19,289 placed
     - 19,289 placed

``make signoff`` has not been run from a clean checkout on this commit.
