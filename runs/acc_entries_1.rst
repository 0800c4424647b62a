acc_entries_1: choice of ACC_ENTRIES from the first synthesis
=============================================================

The number of accumulator entries per lane is the tile's sizing parameter
(2 to 6, planned 4). It was chosen from the first full-size synthesis of
both levels, to come nearest 26,000 cells per tile. Both levels were
synthesized at the slow corner with registers kept, by ``make
vmul_tile-synth`` and by the top's synthesis with the tiles as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - ACC_ENTRIES
     - Cells
     - Registers
   * - vmul_tile
     - d4c350b
     - 4
     - 22,573
     - 3,435
   * - vmul_top, own logic
     - e3fb1d3
     - 4
     - 8,133
     - 2,912
   * - vmul_tile
     - b817d3c
     - 6
     - 24,460
     - 3,568

Each entry is a carry-save pair of 256 flops with its clock gate and a
share of the read select, about 900 cells at the first synthesis (the
flat trial builds of the tile gave 23,513, 24,222 and 25,094 cells at 4, 5
and 6 entries). Six entries come nearest 26,000 within the allowed range,
so ``ACC_ENTRIES`` is 6 from commit b817d3c on, and the ID register reads
0x564D0106. The top's own logic is smaller than its planned 14,000 cells
because its source compare moved into cycle 0 and nothing was added to
reach a size.

The placed tile with six entries (tile_place_10) holds 26,502 cells with
taps, repair and scan.
