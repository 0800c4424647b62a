floorplan_check_1: the floorplan and scan check on the frozen outline
====================================================================

``scripts/check_floorplan`` read the tile placed on the frozen outline
(``build/vmul_tile/place/vmul_tile.def``, tile_signoff_2's flow) and the
top's final layout of top_route_2, with the top's abstract of the tile,
after the chain follower learned to pass the gate with ``scan_en`` before
each scan output::

  check_floorplan: tile.outline: pass, 105.840 x 70.200 um, 260 rows, 1.51:1
  check_floorplan: tile.utilization: pass, 53.2% of 7241 um2 of rows, aim 52% +-2
  check_floorplan: tile.m6_reservation: pass, 13 full-width M6 bands over 33.2% of the height, spacing 4.93 to 5.44 um, 0 supply straps in them
  check_floorplan: tile.ir_sources: pass, signoff/vmul_tile.toml feeds every M7 crossing and nothing else
  check_floorplan: tile.scan: pass, 4 chains of [892, 892, 892, 893] cells
  check_floorplan: top.channels: pass, channels 8.208, 8.208, 8.208 um, spine 23.784 um
  check_floorplan: top.utilization: FAIL, 55149 cells over 100.0% of the spine's rows (87.3% of the die with the tiles), 0 outside the spine
  check_floorplan: top.scan: pass, 5 chains of [716, 717, 717, 717, 59] cells
  check_floorplan: top.tile_chains: pass, 32 tile chains each on their own port pair
  23 passed, 1 failed

The one failure is the top's utilization, which the check takes from a
placed layout. The final layout holds fill cells in every free site of
the spine, so it reads 100%. ``make check-floorplan`` in CI reads the
placed top, which is what the check is for. The other 23 items passed,
among them the tile's IR sources at exactly the top's M7 crossings.
