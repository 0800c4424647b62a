tile_signoff_3: the whole sign-off with deep pins
=================================================

``signoff run signoff/vmul_tile.toml -j 5 --record --out
build/signoff-tile-full`` ran every check on the layout of tile_pins_1
(pins 0.3 um deep, the pin row blocked one M5 track at a time, views with
arcs to the scan outputs) in 28 minutes, and wrote the tile's row in
``runs/signoff.csv`` anew::

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 1641 s
    PASS  mutants      2 of 2 items passed, 1680 s
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

An earlier whole run on the layout whose pin row was blocked by wide
obstructions with a design-rule width failed ``routing`` on 771 M5
spacing markers between the pins' wires and the obstructions, which
sign-off's router check reads as wide metal (tile_pins_1). It was stopped
there.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_signoff_2
     - tile_signoff_3
   * - Setup slack, SS
     - 20.2 ps
     - 14.2 ps
   * - Hold slack, SS, TT, FF
     - 8.8, 8.2, 7.2 ps
     - 10.0, 12.0, 7.2 ps
   * - Drop, power virus
     - 0.254%
     - 0.263%
   * - Power-virus power, TT
     - 21.07 mW
     - 20.99 mW
   * - Mean clock latency SS, TT, FF
     - 227.8, 157.6, 118.8 ps
     - 224.3, 156.0, 118.2 ps
   * - Register skew, port skew
     - 15.4, 6.2 ps
     - 15.8, 9.2 ps
   * - Cells, cell area, utilization
     - 28,323, 3,990.6 um2, 55.5%
     - 28,302, 3,990.7 um2, 55.5%
   * - Router violations, DRC
     - 0, 0
     - 0, 0
