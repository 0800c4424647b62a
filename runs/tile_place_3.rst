tile_place_3 and tile_place_4: six accumulator entries, with and without leakage recovery
==========================================================================================

RTL b817d3c set ACC_ENTRIES to 6. Synthesis gives 24,325 cells with 3,568
flip-flops (area 3372.8 um2) and 7.2% SLVT, and the placed tile fills 62%
of the trial outline. tile_place_3 ran the placement repair with a
leakage recovery pass after the setup repair, which had been put in to
hold SLVT under its 35% share; tile_place_4 ran without it. Both were
``make vmul_tile-place`` on the same netlist.

Result
------

The recovery pass changed little: the repair itself chooses few SLVT
cells on this netlist, and the recovery took 3.9 ps of slack for 1 um2 of
area. It was removed. The SLVT share stays checked at every placement
export, which fails above 35%.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_place_3
     - tile_place_4
   * - Placed cells (no taps)
     - 26398
     - 26427
   * - Cell area
     - 3788.0 um2
     - 3789.0 um2
   * - Utilization
     - 62.2%
     - 62.3%
   * - Setup WNS and TNS
     - 17.7 ps, 0
     - 21.6 ps, 0
   * - LVT, RVT, SLVT
     - 4903, 20598, 897 (3.4%)
     - 4906, 20623, 898 (3.4%)

Worst paths of tile_place_4
---------------------------

Each pipeline stage's worst setup slack, by its capturing registers, is
below. No path fails, and none is long because of the RTL.

.. list-table::
   :header-rows: 1

   * - Capture
     - Stage
     - Flip-flops
     - Worst slack (ps)
   * - R1
     - input registers
     - 213
     - 419.3
   * - R2
     - E1, bypass select and Booth encode
     - 250
     - 273.7
   * - R3
     - E2, partial products and first tree levels
     - 641
     - 22.1
   * - R4
     - E3, last tree levels and merge
     - 275
     - 64.1
   * - R5 and entries
     - E4, accumulate loop
     - 260 and 1542
     - 256.5 and 182.3
   * - R6
     - E5, carry-propagate adder and formatting
     - 64
     - 21.6

The worst path is E5: from the carry-save sum register through the
128-bit carry-propagate adder (a prefix network of AO21 and AO331 cells)
to the half select of ``out_res``::

  r5_sum[6]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)        99.9
  _27857_/Y (AO331x2_ASAP7_75t_SL)               381.5
  _28961_/Y (AO21x1_ASAP7_75t_SL)                737.8
  _28964_/Y (AO222x2_ASAP7_75t_L)                815.6
  out_res[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)     853.5
  library setup time                             -40.0
  slack (MET)                                     21.6

The next is E2: the format bits of ``r2_mode`` fan out through three
buffer levels to the lane masks of the partial products, and the bit then
passes five full adders of the tree to R3::

  r2_mode[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)      45.8
  rebuffer2138/Y (INVx1_ASAP7_75t_SL)            215.9
  _45656_/Y (AO221x1_ASAP7_75t_L)                346.9
  _45685_/SN (FAx1_ASAP7_75t_R)                  840.6
  library setup time                             -52.2
  slack (MET)                                     22.1

The slow D slew out of the full adders (62 ps) costs 12 ps of setup time
at R3 against R6. The port paths have over 240 ps to spare against the
first budgets.

Unchecked: hold (no clock tree yet), the shift mode's timing at
placement, routing congestion.
