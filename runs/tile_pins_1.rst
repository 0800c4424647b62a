tile_pins_1: deep pins, a blocked pin row and the tile's views
==============================================================

The top's third whole sign-off (top_signoff_3) listed 2,976
``Lef58EolKeepOut`` markers on M5 at the wire ends on 186 of each tile's
289 pins. The pins were 0.084 um deep. A top wire that ends on such a pin
keeps an end-of-line zone 0.048 um ahead and 0.024 um beside its end
(the kit's M5 rule), and that zone reached the tile's own M5 behind the
pin: on 79 pins the pin's own wire, which the abstract showed as an
anonymous obstruction, and on 107 pins wires of other nets.

Fix
---

- Each pin is 0.3 um deep (``TILE_PIN_DEPTH``), so a top wire can end well
  inside it.
- Over the pins' depth and 0.12 um beyond (to y = 0.42 um, 0.12 um below
  the first row's rail), every M5 track of the tile is blocked but a pin's
  own, which stays open to 0.08 um past the pin. A pin's net reaches its
  pin from M4 or M6 by a via, and no other net has M5 there.
- The abstract that the top reads is written with the pin row redrawn:
  each pin carries its net's own M5 beyond the pin (the via landing at the
  pin's inner end, on 267 pins), the pin's track stays open to 0.06 um past
  that metal, the tracks on either side stay open, and every other track is
  an obstruction of a wire's width. The abstract stage stops on any M5 in
  the band that belongs to no pin.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Pins and band
     - Result
   * - 0.4 um deep, band to 0.6 um
     - the power grid stopped on an unrepaired M2 channel (PDN-0179): the
       band covered the first row's rail
   * - 0.4 um deep, band to 0.52 um
     - the first row's VSS rail lost its vias to the M5 straps (PSM-0069)
   * - 0.3 um deep, band to 0.42 um, lanes of a track either side
     - 3,729 router violations, 219 shorts left (RCX-0577)
   * - 0.3 um deep, lanes of the pin's spacing, wide obstructions
     - 810 router violations: a wide obstruction asks 0.072 um of a wire
   * - the same with a design-rule width of 0.024 um on the obstructions
     - the tile's router closed, but sign-off's router check reads the
       obstructions as wide metal (771 spacing markers), and the top's router
       left 2,238 M5 spacing markers against the abstract's band
   * - one obstruction a track, a wire's width each
     - the tile's router closed with no violation

Timing views
------------

The tile's Liberty views are now written with ``scan_en`` free (the
layout's mode), so each scan output has its arcs from ``clk`` and from
``scan_en`` through its output gate. The views stage compares the arcs in
each written view with the tile's ports, and stops on a port without
them::

    views: each of 288 signal ports besides the clocks has its arcs in vmul_tile_SS.lib, 0 ports are unloaded or tied

Written with ``scan_en`` held at 0, as before, it stopped::

    Error: write_views.tcl, 150 views: 10 arcs missing from vmul_tile_FF.lib: {scan_en (clk:setup_rising)} {scan_en (clk:hold_rising)} {scan_out[0] (clk:rising_edge)} {scan_out[0] (scan_en:combinational)} ...

Moving one pin (``in_a[0]``) two tracks in a copy of the database made the
abstract stage stop::

    Error: tile_abstract.tcl, 107 tile_abstract: 2 M5 shapes in the pin row belong to no pin: {in_a[0] at 1.392 0.0} {in_a[0] at 1.392 0.277}

Scan output nets
----------------

The nets between the tiles' scan output gates and their port buffers were
named after the ports (``scan_out[0]_gated``). A copy of the tile's final
database with one such name, written by the layout tool, shows where the
names part: the netlist writes it escaped, as one name, and the parasitics
writer without escapes, so that a reader takes the brackets for a bit
select::

    probe.v:     wire \scan_out[0]_gated ;
    probe.spef:  *29648 scan_out[0]_gated

The writers disagree, so the tile flow now names the nets without
brackets (``scan_out_gated_0_clk``, ``scan_out_port_0_clk``), and the
flat-timing script passes nothing by.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_signoff_2
     - this layout
   * - Pin depth
     - 0.084 um
     - 0.3 um
   * - Router violations, tile
     - 0
     - 0
   * - Setup and hold after routing (the flow's report)
     - 16.6, 6.1 ps
     - 15.5, 7.3 ps
   * - Cells, utilization
     - 28,323, 55.5%
     - 28,302, 55.5%
