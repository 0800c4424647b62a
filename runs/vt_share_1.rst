vt_share_1: threshold mix and utilization of the final layouts
==============================================================

``scripts/vt_share`` read the final layouts of the tile (tile_signoff_2)
and of the top (top_route_2), with the top's abstract of the tile::

  level          cells     LVT     RVT    SLVT  SLVT %  rows %  core %
  vmul_tile      28323    5972   19671    2680     9.5   100.0    97.5
  vmul_top       20156    1686   16430    2040    10.1   100.0    87.3
  Cells exclude taps and fill; rows % is cells and taps over the row area, core % adds hardened blocks and divides by the die.

Both levels hold SLVT well under the specification's 35%. The rows are
full because the final layouts carry fill; the tile's utilization by cell
area alone is 55.5% (tile_signoff_2), and 52.7% at placement on the
frozen outline (tile_place_11).
