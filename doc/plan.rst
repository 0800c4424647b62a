Rockjumper-VMUL plan
====================

Rockjumper-VMUL is the integer multiply-accumulate cluster of a server core's
vector execution partition, built in ASAP7 for 1.06 GHz. Eight identical lane
tiles each compute one 64-bit lane, and a shared top stages the operands,
keeps the scoreboard of dependent accumulates, adds results across lanes and
holds the APB registers. One operation issues per cycle to all eight lanes,
and its result leaves on the 512-bit writeback bus nine cycles later. The
tile is hardened once and placed eight times, four copies at R0 and four
mirrored at MX on either side of a horizontal spine that holds the top's
logic.

What you see at the ports and registers, and every rule that a testbench
checks there, is specified in the Rockjumper-VMUL interface and not repeated
here. The requirements and limits are those of the Rockjumper-VMUL block
implementation specification. Every measured figure below names the run
record (in ``runs/``) that gives it. Figures without a run are estimates and
are marked so.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Measured cells
     - Sign-off configuration
   * - tile
     - ``vmul_tile``
     - 8
     - 26,000
     - 24,345 synthesized and 28,577 final with 240 spare cells
       (make_signoff_11), 26,352 placed at RTL freeze (tile_place_11)
     - ``signoff/vmul_tile.toml``
   * - top
     - ``vmul_top``
     - 1
     - 14,000 of its own
     - 8,125 synthesized, 18,712 final, of which 2,446 are hold buffers
       and 192 spare cells (make_signoff_11)
     - ``signoff/vmul_top.toml``

The tile is instantiated as ``g_lane[k].u_tile`` with no parameter override.
Lane k owns bits 64k+63 to 64k of every bus. The synthesized top is smaller
than planned because its source compare runs in cycle 0 on the port word
(see Pipeline), and nothing was added to reach a size. Its final count
includes the buffers of repair and scan.

The sizing parameter is ``ACC_ENTRIES`` in ``rtl/vmul_pkg.sv``, the number of
accumulator entries in each lane (2 to 6). It is 6. At the first full-size
synthesis a tile had 22,573 cells with 4 entries and 24,460 with 6, and
trial builds gave 23,513, 24,222 and 25,094 cells at 4, 5 and 6 entries,
about 900 cells an entry (acc_entries_1). Six entries come nearest the
planned 26,000 within the allowed range.

The tile contains the operand bypass select and result history
(``vmul_bypass``), the Booth encoder (``vmul_booth_encoder``), the partial
products (``vmul_partial_products``), the low and high trees (two instances
of ``vmul_tree``), the merge (``vmul_merge``), the accumulator file with the
accumulate loop (``vmul_acc_file``) and the final adder
(``vmul_final_adder``). The top contains the operand staging
(``vmul_stage``), the scoreboard (``vmul_scoreboard``), the cross-lane
reduction (``vmul_reduce``), the writeback registers (``vmul_writeback``),
the APB registers (``vmul_apb_regs``), the crossing of status and control
between the clocks (``vmul_status_sync``) and the reset distribution
(``vmul_reset``). Both levels share ``vmul_pkg``, the clock-gate wrapper
``vmul_clock_gate`` around the kit's ICG cell and the two-flop synchronizer
``vmul_sync``.

Pipeline
--------

Every operation takes the same path, so the writeback bus never has a
conflict and needs no backpressure. The cycle numbers below count from the
cycle in which the operation is on the issue ports.

.. list-table::
   :header-rows: 1
   :widths: 8 16 56 20

   * - Cycle
     - Unit
     - Work
     - Registers at the end
   * - 0
     - top stage and scoreboard
     - Operands, the low half of the op word and a valid bit for each lane
       into the staging registers in the spine. The source register numbers
       of the port word are compared with the issue history, and only the
       outcome (hazard and select of each source) is registered.
     - STG, compare outcome, issue history
   * - 1
     - top scoreboard
     - Entry table read, layout check, addend and tile control word from STG
       and the registered compare. The control word and the operands cross
       the spine into the tiles.
     - tile R1, entry table
   * - 2
     - tile E1
     - Operand bypass select, Booth radix-4 encode of B.
     - R2
   * - 3
     - tile E2
     - Partial products, five levels of each tree.
     - R3
   * - 4
     - tile E3
     - Merge of both trees with C and the constant row.
     - R4
   * - 5
     - tile E4
     - Entry select, 4:2 compressor with lane carry-kill, entry write.
     - R5, entry
   * - 6
     - tile E5
     - 128-bit carry-propagate adder, result formatting.
     - R6 (``out_res``)
   * - 7
     - top reduction
     - Carry-save reduction across the eight lanes.
     - RED
   * - 8
     - top reduction and writeback
     - Reduction adder, lane select.
     - WB

The tile latency is 6 cycles from its input ports to ``out_res`` and the
cluster latency is 9 cycles from the issue ports to the writeback ports,
which meets the limits of 6 and 9. Throughput is one operation per cycle in
every lane, that is eight 64x64 multiply-adds or 64 8-bit products per
cycle. The accumulate loop closes within E4, so an accumulate can read the
entry written by the operation one cycle ahead, which gives one dependent
accumulate per lane per cycle.

The source compare runs in cycle 0 because the control word needs all of
cycle 1 to cross up to 200 um of spine to the outer tiles. The op word's
earlier budget (380 ps against 515 ps for the operands) leaves room for the
compare. The source fields are therefore never staged. The valid bit is
staged once for each lane, in a register beside the lane's column, because
one shared valid reached the far tiles at 796 ps against their 600 ps
budget (top_place_3 and tile_place_6).

Each stage was planned with about 650 ps of logic at SS after the register
overhead, the 28 ps uncertainty and the 5% derates (an estimate). On the
placed tile E2 and E5 are the tightest stages, with 22.1 and 21.6 ps of
setup slack, and E3 keeps 64.1 ps (tile_place_3). The released tile closes
setup with 21.4 ps (make_signoff_11), and its worst path runs from ``in_ctrl``
into R1 (timing_balance_1, make_signoff_11).

Multiplier
----------

Each tile multiplies its 64 bits of A by its 64 bits of B with Booth radix-4
encoding of B. Digit i takes the bits b[2i+1], b[2i] and b[2i-1] and has the
value -2 b[2i+1] + b[2i] + b[2i-1], so it lies between -2 and 2. The encoder
turns each digit into three selects: ``one`` (the magnitude is 1), ``two``
(the magnitude is 2) and ``neg`` (the digit is negative). Element boundaries
of the packed modes cut the digit chain, so that b[-1] is zero at the first
digit of every element. For an unsigned element of width W the encoder adds
one digit, which is b[W-1] and never negative.

A Booth row is W+2 bits wide. It holds the selected multiple of A (A or 2A),
inverted when ``neg`` is set, and its sign bit is inverted once more. The
negation bit of a digit goes two columns under the next row of the same
element, where that row is empty. The negation bit of the last digit of an
element and the unsigned extra digit share an extra row for that element.
The sign extension that the inverted sign bits leave out is one constant for
each mode, which enters at the merge.

The low tree takes the digits of B[31:0] and the high tree those of
B[63:32]. A tree holds 16 Booth rows and 4 extra rows as 128-bit row
vectors, and reduces them with rows of 3:2 compressors whose carries are
dropped at the element boundaries of the operation's layout. In a dot
product the partial products of a dot group start on the group's own
column, so that the four products of the group share columns and are summed
by the tree. Packed elements lie on the diagonal of the array and share no
column.

E2 takes each tree from 20 rows to 4. E3 merges the 4 rows of each tree with
the C row (``ext(c)``, or c shifted up by W for a high-half packed multiply)
and the constant row, which makes 10 rows, and reduces them to one
carry-save pair in R4. The split follows from the tallest column over every
mode, which the table below gives.

Column heights
~~~~~~~~~~~~~~

The table is the output of ``scripts/column_heights.py``, run from the
repository's root without arguments. For every mode it builds the bit matrix
of both trees from real operands, checks its sum with the constant row
against the products of the Rockjumper-VMUL interface (Operations) for
extreme and 200 random operand pairs, and counts the bits in each column.
The column is the lowest column in which the low tree reaches its tallest
height. The E2 levels are the full-adder levels that take the tallest column
of a tree to the 4 rows held in R3, and the E3 levels those that take the
merge to a pair.

===  ===  ===  ========  =========  ======  =========  =====  =========
fmt  dot  sgn  low tree  high tree  column  E2 levels  merge  E3 levels
===  ===  ===  ========  =========  ======  =========  =====  =========
64   0    1    17        17         30      4          10     5
64   0    0    17        17         30      4          10     5
32   0    1    17        17         30      4          6      3
32   0    0    17        17         30      4          6      3
16   0    1    9         9          14      2          6      3
16   0    0    9         9          14      2          6      3
8    0    1    5         5          6       1          6      3
8    0    0    5         5          6       1          6      3
16   1    1    18        18         14      4          10     5
16   1    0    18        18         14      4          10     5
8    1    1    20        20         6       5          6      3
8    1    0    20        20         6       5          6      3
===  ===  ===  ========  =========  ======  =========  =====  =========

The 8-bit dot product is the tallest mode in both signednesses. Its 16 Booth
rows meet in column 6 with the four last negation bits of the group's
products, and in columns 8 and 9 with the four unsigned extra rows. The
64-bit and 16-bit dot modes need the full merge, since both trees overlap
there. Holding 4 rows per tree in R3 balances the two stages at five levels
each, with the Booth select ahead of E2's levels and the alignment of the
merge ahead of E3's. Holding 2 rows would leave seven levels in E2, and 6
rows would leave six in E3.

Accumulate loop and final adder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry holds the 128-bit sum of each lane as a carry-save pair (256
flops). In E4 the entry selected by ``idx``, or zero, is added to the merge
pair by one 4:2 compressor, whose carries are dropped at the element
boundaries of the layout. The result goes to R5 and, with ``wr``, back into
the entry through the entry's own clock gate. The loop from an entry through
the select and the 4:2 compressor back to the entry is the critical loop of
the tile. It spans the 128 columns of the tree's width, so the entry flops
lie in the columns that they feed. On the placed tile the loop keeps 182.3 ps
of setup slack into the entries (tile_place_3).

In E5 the final adder adds the pair with carries killed at the same
boundaries, and formatting picks the low or high W bits of every element.

Clocks and modes
----------------

========  ========  =========  ==========================================
Clock     ``func``  ``shift``  Registers
========  ========  =========  ==========================================
``clk``   943 ps    10 ns      every register except the APB block
``pclk``  10 ns     10 ns      the APB registers, asynchronous to ``clk``
========  ========  =========  ==========================================

The uncertainty is 28 ps for setup and 8 ps for hold in both modes. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates early and
late on cells and nets. In ``shift`` the constraints hold ``scan_en`` at 1 by
case analysis, and in ``func`` at 0. The layout flow runs in a third mode,
``flow``, which times like ``func`` with ``scan_en`` left free, so that hold
repair also sees the shift paths.

Every crossing between ``clk`` and ``pclk`` is a two-flop synchronizer
(``vmul_sync``) or held data qualified by a synchronized handshake. The
constraints bound each direction by one ``clk`` period as a maximum delay and
check no hold across it, with the reason written beside each.

The constraints are ``constraints/vmul_tile.sdc`` and
``constraints/vmul_top.sdc``, arranged by mode, clock and interface, in ps
and fF. One file serves every mode, chosen by ``SDC_MODE``.

Resets
------

Both resets are synchronous and active low, because the ASAP7 scan flops
have no asynchronous reset. The top registers ``rst_n`` once and copies the
result into one register for each tile and one for its own units. Each tile
copy drives one tile's ``rst_n`` and is registered once more inside the tile,
and the top's own copy passes a third stage in the top. A copy for each tile
keeps the reset net short, and the equal depth makes every core register
leave reset on the same edge. The stage count and the acceptance rule that
follows from it are given in the Rockjumper-VMUL interface (Core reset).
``presetn`` resets the ``pclk`` registers directly.

The clock-gate override takes the path given in the Rockjumper-VMUL
interface (APB registers): a two-flop synchronizer and a register in the
top, then a register inside each tile (``gate_force``). The tile registers
it because the top's copy, driven straight to the first stage's gate enable,
missed setup by 18.4 ps after the tile's clock tree (tile_cts_1).

Floorplan
---------

Lane tile
~~~~~~~~~

The tile is 105.84 by 70.2 um, with all 289 signal pins on its south (long)
edge on M5 and ``clk`` near the middle of that edge. The pin of bit i of
``in_a``, ``in_b``, ``in_c`` and ``out_res`` lies near the x that the
datapath gives weight i, and the control, valid, reset and scan pins lie in
one group in the middle. The pins keep clear of the M5 strap pairs by one
track on either side (``flow/tile/pins.tcl``). The height is an even number
of 0.27 um rows, so that the MX copies keep the rail order of the R0 copies,
and a whole number of the 5.4 um M6 strap pitch, so that the straps and the
reserved bands repeat alike in every copy.

The regions follow the data flow from the pins. The operand registers (R1),
the bypass history and R6 lie along the pin edge. The accumulator file and
the final adder lie above them. The Booth encoder, the partial products and
both trees lie in the north half, bit-sliced, with x following the column
weight. The tile's output budget pulls R6 to the pin edge (tile_place_6).

A third of the tile's M6 tracks is reserved for the register-file buses of
neighbouring execution units, which chip integration routes across the
tiles. The reservation is one horizontal band of M6 routing blockage in each
gap above an M6 strap pair, 13 bands of 28 tracks (364 of 1,097 tracks),
written into the tile's LEF as obstructions by ``flow/tile/m6_bands.tcl``
(tile_place_11). The tile routes nothing there, and the view script checks
that every band reaches the LEF whole (tile_route_1). The Rockjumper-VMUL
integration notes give the band positions.

Cluster
~~~~~~~

The upper row of four tiles is placed at R0 with its pins facing south and
the lower row at MX with its pins facing north, both onto the spine. Column
c holds the tiles of lanes c (upper) and c+4 (lower). The staging registers
of a column lie in the spine under it. The scoreboard and the registers of
lanes 0 and 1 of the reduction, which take the carry-save sum of all eight
lanes, are fenced at the middle of the spine just before global placement
(``flow/top/middle.tcl``). The fence is made after the scan swap, because
the swap makes every flop anew (top_place_3). The APB registers and the
status crossing lie at the west end, next to their pins. Four rows next to
each tile row stay free, so that no cell sits under the ends of the tiles'
M5 pins.

The column pitch is the least whole number of M7 same-rail pitches
(5.184 um) that leaves a channel of at least 4.8 um beside the tile. The
same-rail pitch is twelve steps of 0.432 um, the least step common to the
site (0.054 um) and the M5 pin tracks (0.048 um), so every tile stays on
both grids. ``flow/top/config.mk`` and ``flow/top/floorplan.tcl`` derive
the outline and the columns from the tile's LEF by this rule (see Main sizes
and margins).

The operand and writeback pins lie on the north edge on M7. The pins over
column c carry lanes c and c+4 in bit order, near the x of the matching
tile pin, so that the wires drop straight over the column's upper tile to
the spine. The issue pins, ``clk``, ``rst_n`` and the writeback control pins
lie at the middle of the north edge, also on M7. Every north pin keeps at
least 0.318 um from the centre of an M7 supply strap. The APB pins,
``pclk``, ``presetn`` and the scan pins lie on the west edge of the spine on
M4. The Rockjumper-VMUL integration notes give the pin table.

The lower row stands 24 nm lower than the spine's height would give,
because the tile's routed abstract closed M4 and M5 around its M5 pins,
which were then reached only over the M4 track just inside the tile's edge.
At the first trial position that track fell at another depth in the MX pins
than in the R0 pins, and 16 pins of the MX tiles had no access
(top_route_1). The pins are now 0.3 um deep, with M5 blocked around them
for other nets, so that a top wire ending on a pin keeps its end-of-line
zone inside the pin's lane (tile_pins_1).

The tiles route on M2 to M6 and the top on M2 to M7. M8 and M9 carry power
only. The top closes M6 over every tile except a 0.5 um strip along the
pin edge, which some MX pins need for access, and continues the tiles'
reserved bands across each whole row, channels and margins included
(``flow/top/m6_keepout.tcl``). In top_route_1 the top's M6 wiring over the
tiles was 277 short segments inside that strip and none in the bands.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the north edge, runs down to the centre
of the spine and along it as a trunk to the eight tiles and the top's own
registers. The top's tree is balanced to the tiles' internal registers, not
to their clock pins. The tree builder reads each tile's insertion delay from
the tile's timing views at each corner, so every tile's clock pin is reached
earlier than the top's registers by that delay. The builder is bounded to
30 ps of skew, because unbounded it spent skew on setup and the hold repair
then stopped at its limit of 2,879 buffers (top_route_1).

Without the balance the tile's R1 would be clocked about 85 to 100 ps after
STG at FF (an estimate from the design review), and the staging-to-tile
paths would need about 5,000 hold buffers. In the first routed cluster,
flat timing at FF reached the worst staging register at 224.5 ps, the
tile's clock pin at 144.7 ps and its R1 register at 266.0 ps, and the 1,712
paths from the staging registers and the scoreboard into the tiles'
registers met hold by 35.3 ps at FF with no hold buffer of the top on them
(top_route_1). On the released layouts these paths meet hold by 21.0 ps at
FF and 82.5 ps at SS (make_signoff_11).

That layout still had 4,487 hold buffers, on other paths: 2,711 on the
staging registers' inputs from the operand ports (whose least input delay
is 0), 1,229 on the scan inputs of the top's registers, 264 on the
reduction and writeback registers from ``out_res`` and 283 elsewhere
(top_route_1). After the tree is built, the staging registers' nine clock
gates now hang one tree level higher, so that the staging registers are
clocked ahead of the mean arrival from which the ports count, as far as
the bound on port skew allows (two levels broke it). The top's chains are
then ordered leaf by leaf along the tree, with a lock-up latch where the
next leaf is not clearly earlier. That layout had 3,552 hold buffers:
3,299 at the staging registers, 13 on shift paths, 225 on ``out_res`` and
15 elsewhere (top_clock_1, top_route_5). The balance of the port paths
after the routed repair then takes out the padding that the routed paths
do not need (timing_balance_1). Release 1.0's top had 2,289 hold buffers,
1,949 of them at the staging registers (make_signoff_7). Release 1.1's has
2,446, 2,167 of them at the staging registers (make_signoff_10), and all of
them draw 1.66 mW at the power virus; with the spare cells the balance's removal of
padding costs the top's worst setup 0.14 ps, which its bound now allows
(spares_3).

Inside the tile the tree reaches all 3,569 registers. The tile's views are
written without a driver on ``clk`` and give the mean register arrival at
SS, TT and FF that the top's tree builder reads. Every hold repair in the
tile keeps 6 ps in hand for flat timing at the top (tile_route_1), which
reads hold at 8.8 ps at FF across both levels (make_signoff_11).

After each level's tree the constraints are read again
(``flow/scripts/post_cts.tcl`` in the tile, ``flow/top/clock.tcl`` in the
top), so that the port budgets
count from the mean clock arrival at the registers, and setup and then hold
are repaired at SS and FF. With the stock step the budgets counted from the
clock's source and every port path carried the whole tree latency
(tile_cts_1).

Power grid
----------

Tile
~~~~

The tile has M1 and M2 followpins under the rows, M5 straps every 2.7 um
(0.12 um wide, 0.072 um apart, VDD and VSS in pairs), and M6 straps at the
stock 5.4 um pitch (0.288 um wide, 0.096 um apart, in pairs). The M6 straps
run the full width of the tile and are its supply pins. The stock M6 pitch
keeps M6 signal tracks over the trees, where M6 is shortest. Doubling the
M6 straps there would take about 27% of the M6 tracks that remain after the
reserved third (an estimate from the design review).

The M5 straps were first laid at 5.4 um. The worst power-virus drop then lay
on the M1 and M2 rails midway between two M5 straps, and read 0.472% on VDD
and 0.501% on VSS against the tile's 0.5%. At 2.7 um the rails carry
current half as far, and the drop fell to 0.254% and 0.250%
(tile_signoff_1). The pins keep clear of the denser straps by the same rule
as before, and routing stayed clean. That rebuilt layout, which also
buffered the scan outputs, closed setup with 16.6 ps instead of 22.0 ps and
had 9.5% SLVT cells instead of 6.3% (tile_signoff_1).

The power-virus maps then put the tile's hot spots over the trees, in the
south rows over the partial products, the high tree and the R2 registers
(make_signoff_1). Over the trees' rows (y = 4.32 to 55.08 um) one more M5
pair now stands between every two, and one more M6 pair in the free tracks
of each period, between the reserved band and the next pin pair; the
clock buffers in those rows are padded by two sites a side, and the
placement density is 0.60, which spreads the cells into the empty east and
north of the outline. The pin row and the rows above the trees keep the
M5 straps at 2.7 um, so that the pins' wires keep their M5 tracks. The
tile's drop fell from 0.263% to 0.141% (ir_hotspots_2).

Top
~~~

The top draws M7 straps 0.544 um wide over the whole die. Over the tiles
they stand at a same-rail pitch of 5.184 um and reach down to the tiles' M6
pins. The pattern continues over the channels and the spine at the same
pitch: at every other pair, the spine's M6 straps carried the current of
the staging, reduction and writeback logic up to 5 um sideways to the next
M7 strap, and the drop peaked over that logic (ir_hotspots_2). M8 and M9 straps of 1.6 um at a pitch of
5.2 um cover about 62% of each layer, and the M9 straps are the cluster's
supply pins. The spine has its own M1 and M2 rails, M5 straps at 2.7 um and
M6 straps at 5.4 um. The first IR estimate showed that the spine's M5 pitch
sets the drop under the staging registers' clock gates (top_ir_1). The grid
is ``flow/top/pdn.tcl``.

A tile's supply enters only where the top's M7 straps cross its M6 straps.
The crossings lie at fixed x in tile coordinates, the same in every copy,
because the column pitch is a whole number of same-rail pitches and an MX
copy mirrors only in y. With the 105.84 um tile there are 20 VDD and 20 VSS
crossings on each M6 strap. The tile's own IR analysis places its sources
only at those crossings (``signoff/vmul_tile.toml``). The Rockjumper-VMUL
integration notes give the positions.

The top's placement density is 0.45, below the stock 0.55, to spread the
spine's logic, whose rows are about a quarter filled (ir_hotspots_2).

Bumps
~~~~~

Supply enters from bumps on the chip's 50 um grid, VDD and VSS in a
checkerboard, each feeding the M9 straps of its net under its 16 um pad at
four heights. The cluster is placed with grid points at (26.152 + 50i,
7 + 50j) um from its lower-left corner, VDD where i + j is even: the nine
columns are centred on the cluster's width, since with the first at 7 um
the spine's east end lay 45 um beyond the last one and held the top's worst
drop (make_signoff_2). On the 452.304 by 174.96 um cluster this gives four
rows of nine, 36 bumps, with 200 VDD and 200 VSS feed points (``signoff/vmul_top.bumps.toml``, written by
``scripts/bump_sources.tcl``). The outer rows (7 and 157 um) lie over the
tree halves of the two tile rows, and the inner rows (57 and 107 um) over
their pin halves next to the spine.

IR budget
---------

The limit is 3% static drop per rail from the bump at 1.25 times the
power-virus power. Static drop scales with current, so this is 2.4% at the
power-virus power, which is the power that sign-off's IR check applies. The
two levels' drops add, and the 2.4% is shared as 1.9% for the top and 0.5%
for a tile. Most of the drop was expected between the bumps and the tiles'
M6 pins, because the current spreads from bumps 50 um apart through the
thin M9 and M8. The tile's own drop was estimated at 0.1 to 0.2%, which the
first sign-off of the tile showed to be low (see Power grid).

The tile's 0.5% includes the drop along its M6 straps between the feeding
M7 straps, which neither level would see if the tile were fed along the full
length of its M6 pins. For a strap that carries a uniform current I per
unit length, with resistance r per unit length and fed every L, the worst
drop is I r L^2 / 8. At 50 uA/um on the 1.3 ohm/um M6 strap, same-rail M7
straps 20 um apart would add 3.3 mV (0.5% of 0.63 V), so that both levels at
their limits would make 2.9% at 1.0 times and 3.6% at 1.25 times. At the
built 5.184 um the term is 0.2 mV (0.03%).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - VDD
     - VSS
     - Share
   * - tile
     - make_signoff_11, sign-off's IR check of the final tile
     - 0.163%
     - 0.174%
     - 0.5%
   * - top
     - make_signoff_11, sign-off's IR check of the routed top with the
       tiles' power at their supply pins
     - 0.690%
     - 0.876%
     - 1.9%

Scaled to 1.25 times the power-virus power, the top reads 0.86% on VDD and
1.10% on VSS, and the tile 0.20% and 0.22%. Added at each level's worst
pin, they give 1.07% on VDD and 1.31% on VSS against the 3%
(make_signoff_11). The top's worst VSS drop lies at the supply pins of the
tiles in the outer columns, and its worst VDD drop at a repair buffer over
the east staging registers. The tile's worst drop on both rails lies at the
leaf clock buffers of the R1 registers' gated clock in the first row
(make_signoff_10).

Main sizes and margins
----------------------

Tile outline
~~~~~~~~~~~~

The tile outline is fixed at RTL freeze for 52% utilization. The plan's
estimate was 26,000 cells at about 0.132 um2 each, 3,430 um2, which at 52%
needs a core of about 6,600 um2, or about 100 by 66 um at 3:2. The trial
outline of 97.2 by 64.8 um followed from it.

At RTL freeze the placed tile holds 26,352 cells in 3,787.2 um2, which is
0.144 um2 a cell, and needs a core of about 7,280 um2 at 52%. The smallest
outline that keeps about 3:2, an even number of rows, whole periods of the
5.4 um strap pitch and whole 0.432 um steps is 105.84 by 70.2 um: 260 rows
(13 strap periods) and 1,960 sites (245 steps). Its core of 104.76 by
69.12 um (7,241 um2) puts the cells and taps at 52.7% (tile_place_11). The
ratio is 1.51. An outline of 99.36 by 75.6 um would have kept the trial
column pitch at 52%, but at 1.31:1 (tile_place_7).

The released tile places its functional cells at 52.7%, and at 53.2% with
its 240 spare cells, and its final cells, with the clock tree, hold buffers
and spares, take 4,005.5 um2 of the 7,241 um2 core (make_signoff_11).

Channels and cluster
~~~~~~~~~~~~~~~~~~~~

Nothing but power crosses the channels, since every tile pin faces the
spine. A channel therefore only has to hold the M7 straps that continue
between the tiles and keep the two tiles' edges apart, and the
specification caps it at 10 um. For the 105.84 um tile, 105.84 + 4.8 um
needs 21.3 same-rail pitches, so the column pitch is 22 pitches
(114.048 um), and each channel is 8.208 um. Four columns and 2.16 um (five
steps of 0.432 um) at the west and east edges give a cluster
3 x 114.048 + 105.84 + 2 x 2.16 = 452.304 um wide (top_route_1).

The cluster's height is two tile heights, the spine and 5.4 um at the
north and south edges, 2 x 70.2 + 23.76 + 2 x 5.4 = 174.96 um. With the MX row
24 nm lower, the lower row spans 5.376 to 75.576 um, the spine 75.576 to
99.36 um and the upper row 99.36 to 169.56 um (top_route_1).

Spine
~~~~~

The top's 14,000 cells at about 0.15 um2 each were planned to take about
2,100 um2 (an estimate). Spread along the 448 um of spine rows at the top's
placement density of 0.55 planned then, they need about 9 um of rows. The
released top's own cells take 2,519 um2 of its 9,676.5 um2 core, about a
quarter of the 80 rows that the spine leaves for cells (make_signoff_11).

The spine's height is set by its horizontal wires, which run over those
rows. The 1,536 operand wires need no horizontal track, because each
column's operand pins lie over its own staging registers, and the wires run
down on M7 and on to the tile pins on M5. The horizontal demand comes from
the reduction. The results of the two columns on either side of the middle
(four lanes, 256 bits) reach the reduction at the middle of the spine, and
the 64-bit sum returns to the writeback registers of lane 0 in column 0,
which makes about 320 wires on the west side of the middle. M4 and M6 give
about 34 horizontal tracks per micron together, after the M6 straps. At
half of them, 320 wires need about 18 um. The control broadcast to the
eight tiles, the clock trunk and the four keep-out rows on each side bring
this to about 24 um, and the floorplan uses 88 rows (23.76 um). Global
routing of the top left 214 tracks over the adjusted capacity on 212 edges,
all with free tracks (top_route_1), 77 tracks in release 1.0
(make_signoff_7) and 112 in release 1.1 (make_signoff_11), each cleared by
the router.

Port budgets
~~~~~~~~~~~~

The top's port budgets are the specification's and count from the mean
clock arrival at the top's registers. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load. The third column
is an estimate from the floorplan.

===============================  =========================  ============================================
Ports                            Budget                     Time left inside the cluster at 943 ps
===============================  =========================  ============================================
``opnd_*``                       515 ps input delay         400 ps to STG, over about 70 um of M7 down
                                                            the column's upper tile
``iss_*``                        380 ps input delay         535 ps for the source compare before STG
``wb_*``                         425 ps output delay        490 ps from WB to the north pins
``apb_*``                        5 ns input and output      registered on both sides, no path through
===============================  =========================  ============================================

Flat timing of the routed cluster over the tiles' netlists and parasitics
meets setup in ``func`` with 30.1 ps at SS and hold with 26.1 ps at SS and
8.8 ps at FF (make_signoff_11).

The tile's budgets are derived by the project and are not locked. The
first ones were estimates made before the top was placed. They were then
set from the latest arrivals at the eight tiles in the top's placement
top_place_3, timed at SS with ideal clocks (tile_place_6), and two were
brought in again for the tile's first clock gate (tile_place_8). The tile
needs 80 to 135 ps behind its inputs, and the reduction 554 ps after
``out_res`` plus 49 ps of setup. ``constraints/vmul_tile.sdc`` holds the
figures with their reasons, and ``signoff/vmul_tile.toml`` the same.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Tile ports
     - Budget
     - Derivation
   * - ``in_a``, ``in_b``, ``in_c``
     - 300 ps input
     - Latest arrival 247 ps (top_place_3).
   * - ``in_ctrl``
     - 750 ps input
     - Latest arrival 731 ps (top_place_3).
   * - ``in_valid``
     - 600 ps input
     - It opens the clock gate of the 213 input registers, whose enable is
       due about 160 ps before the clock reaches them (tile_place_8). The
       shared valid arrived at 796 ps, so each lane now has its own
       staging register.
   * - ``cg_force``
     - 600 ps input
     - Latest arrival 613 ps (top_place_3). It now ends at the tile's own
       register ``gate_force``.
   * - ``rst_n``
     - 450 ps input
     - Latest arrival 381 ps (top_place_3).
   * - ``out_res``
     - 600 ps output
     - The reduction takes 554 ps and 49 ps of setup after the pin
       (top_place_3).
   * - every input, least
     - 10 ps input
     - The fast clock-to-output of a top register (28 ps) less 18 ps of
       skew.
   * - ``scan_in``, ``scan_out``
     - 60% and 40% of 10 ns in ``shift``, 10% otherwise
     - In shift the top hands ``scan_in`` over about half way through the
       cycle. Outside shift the scan ports carry nothing, and a tenth leaves
       room for the path from ``scan_en`` through the output gates.
   * - ``scan_en``
     - 10% of the period
     - Held by case analysis in both sign-off modes.

In the flat timing of the first routed cluster, the 1,712 paths from the
top's staging registers and scoreboard into the tiles' registers met setup
by 108.6 ps at SS (top_route_1).

Power-virus workload
--------------------

The peak load is a workload in which every lane issues a signed 64x64
multiply-add every cycle that accumulates into one entry (``acc`` and
``wr`` set, the same ``idx``). Its operands make every Booth select of
every digit change in every cycle.

From the digit rule above, ``neg`` follows b[2i+1], and ``one`` is
b[2i] XOR b[2i-1]. A digit flips all three selects only when it moves
between a magnitude of 1 and a magnitude of 2 of the other sign, that is
between +1 and -2 or between -1 and +2. This needs b[2i+1] to invert and
b[2i] XOR b[2i-1] to invert. Since b[2i-1] is the top bit of the digit
below, which also inverts, b[2i] must stay, except at digit 0, where b[-1]
is zero and b[0] must invert. So B must change from one cycle to the next
by an XOR with 0xAAAA_AAAA_AAAA_AAAB. Neither value may have a zero digit
(bit triples 000 and 111), so the odd bits of B must alternate and b[1]
must differ from b[0].

B alternates between 0x6666_6666_6666_6666 (digits -2, +2, -2, ...) and
0xCCCC_CCCC_CCCC_CCCD (digits +1, -1, +1, ...), which meets both
conditions, so all 96 selects of a lane flip every cycle. A is
0x5555_5555_5555_5555 in the cycles of the first B and
0xAAAA_AAAA_AAAA_AAAA in those of the second. The multiple that a row
selects (2A in the first cycle, A in the second) is then the same bit
pattern while ``neg`` inverts, so the partial-product bits change as well.
Counted on the bit matrix of ``scripts/column_heights.py`` for the signed
64-bit mode, 2,080 of the 2,144 bits of a lane change every cycle. Only the
two highest bits of each row keep their value, because the sign of the
multiple and ``neg`` invert together.

The workload is the first run of both testbenches (``+test=workload``).
The cluster testbench uses the operands above. The tile testbench deviates
from them. It pairs A the other way round (0xAAAA... with 0x6666... and
0x5555... with 0xCCCC...CD), so that 2A and A also differ in bit 0, and
2,048 of the 2,144 bits change every cycle. Both runs flip all 96 selects.
The workload's activity gives the power of both levels, and therefore the
IR drop that sign-off checks. On the released layouts it draws 21.01 mW
in a tile and 188.30 mW in the cluster with its eight tiles, at TT
(make_signoff_11).

Design for test
---------------

The design is full scan with ASAP7 scan flops. The flops are swapped for
scan flops after the floorplan (``flow/scripts/scan_swap.tcl``) and stitched
by location after global placement (``flow/scripts/scan_stitch.tcl``, with
``flow/top/scan.tcl`` at the top). Each tile has 4 chains, and the top has 4
chains in ``clk`` and 1 in ``pclk``. The top brings every tile chain to its
own pair of cluster scan ports, so the cluster has 37 chains. The port map
is in the Rockjumper-VMUL interface (Scan). The scan flop (SDFH) has only an
inverted output, so a chain may invert, and no chain ends on the first stage
of a synchronizer.

In the RTL the scan outputs are zero, and the scan ports appear in the
sign-off configuration as inserted. The stitch drives each scan output
through an AND2 with ``scan_en``, so that the port is 0 outside shift, as
the RTL's constant is (xcheck_1, tile_place_8). A buffer next to the pin
follows the gate, because sign-off wants a buffer between every switching
port and the logic (tile_signoff_1). At the top the five output gates of
its own chains are moved beside their ports, so that ``scan_en`` does not
run the length of the spine to them (top_route_1).

ASAP7 scan flops have no asynchronous reset, which is why no flop uses one.
Clock gates are the kit's ICG cell behind ``vmul_clock_gate``, with SE on
``scan_en``, so every gate is open in shift.

Spare cells
-----------

Both levels carry spare cells, so that a logic fix found after the base
layers are fixed can be made in the metal and via layers alone. The layout
flow adds them (``flow/scripts/spares.tcl``, with the mix in
``flow/spares.mk``), never the RTL, so every RTL cell still serves the
function and equivalence with the RTL is proved with the spares in place.

Mix
~~~

A late fix of this design is most likely in its control logic: the
scoreboard, the APB registers and the staging and writeback control at the
top, and the R1 control registers, the entry select and the result
formatting control in the tile. One cluster holds a fix of the size of one
added register bit with its next-state logic and one changed compare.

==================  =========  ====================================================
Cell                Per        Serves
                    cluster
==================  =========  ====================================================
``SDFHx1``          1          the added register bit, in the level's scan flop
``ICGx1``           1          a clock enable for it
``AOI22x1``,        1 each     the bit's select between hold and load
``OAI22x1``
``NAND2x1``,        2 each     the bit's gating term and the merge of a compare
``NOR2x1``
``XOR2x1``,         1 each     one changed compare bit
``XNOR2x1``
``INVx1``           2          either polarity
``BUFx2``,          1 each     the wires to and from the cluster
``BUFx4f``
``TIELOx1``,        1 each     the cluster's own ties
``TIEHIx1``
==================  =========  ====================================================

All are RVT, the kit's main threshold here. The optimizer never uses
``ICG*`` (the levels' don't-use list), so the script places the clock gate
itself.

Lattice pitch
~~~~~~~~~~~~~

A metal-only change adds a wire from the fix point to the nearest cluster
and one back. Driven by the spare ``BUFx4f`` (1.43 kohm at SS, the mean
slope of its rise and fall delay against load) over the platform's signal
wire (32.3 ohm and 0.173 fF per um), each wire of length d adds
0.248 d + 0.0028 d\ :sup:`2` ps. Both wires together must fit the level's
setup margin at SS in release 1.0, 17.5 ps in the tile and 36.8 ps at the
top (make_signoff_7), which gives d = 27 um and 48 um. On a square lattice of
pitch p no point lies farther than p from a cluster, measured along the
routing directions, so the pitch is 27 um in the tile and 48 um at the
top.

Places
~~~~~~

The clusters lie on that lattice over the core. A second lattice of half
the pitch covers the middle 90% of the control registers and their
fan-in, and keeps a point where at least 8 control cells lie within a
quarter pitch of it. The control registers are found by name from the
placed netlist, where the tile keeps its registers' names although it is
synthesized flat (``SPARE_CONTROL`` in each level's settings).

The trees of the hot-spot units (``scripts/hot_spot_units.toml``) are found
by query as the fan-in of the R3 registers in the tile and of the
reduction's registers at the top. A bin of a quarter pitch whose area
their cells cover to 20% or more is kept out. In the tile these are the
rows that the hot-spot work strapped, over the columns that hold the trees.
A cluster also stays off the rows that the floorplan removed, blocks with
a halo of two rows and fixed cells. The tile's pin row needs no rule of its
own, because its obstructions end below the first row.

Each cluster fills one row segment, the free one nearest its lattice point,
so that a point in a kept-out bin moves to the nearest bin that is not,
and a cluster that lands within a quarter pitch of another is dropped.
Where density over the control logic and distance from the hot spots
meet, the distance wins. At the top this happens in the middle of the
spine, where the scoreboard sits in its exclusive fence. A cluster whose
point lies in the fence joins the group ``middle`` and takes the nearest
segment in the fence outside the kept-out bins, and the fence grows by
the clusters' area at the 40% fill for which it was sized.

Ties and clocks
~~~~~~~~~~~~~~~

Every input of a spare cell is on one of its cluster's own tie cells, the
flop's D, SE and SI and the clock gate's ENA and SE on ``TIELOx1`` and the
other cells' inputs on ``TIEHIx1`` or ``TIELOx1``, and every output is
open. A change frees an input by cutting its wire to the tie. The clock
pins of the spare flop and clock gate are sinks of the level's ``clk``
tree, balanced with the others, so a change needs no clock wire and no
endpoint is left without a clock. Only these clock pins toggle. The spares
are in no scan chain. The four-state reset check of each level probes the
spare clock gates and flops rather than skipping them, and finds them known
after reset; a final netlist with one gate's enable and one flop's data
left off its tie fails it (xcheck_2 for the tile, xcheck_3 for the top).

The cells are placed fixed after the scan stitch and before the clock
tree, so no repair, resizing or filler moves them. The logic cells and
ties are held against repair at once. The flop and the clock gate are held
only after the clock tree, because the tree builder must move their clock
pins onto its leaves.

Count
~~~~~

The count follows from the fix that a cluster serves and from the
clusters that the lattice gives, with no quota. In make_signoff_10 the
tile's lattices gave 17 points, 10 of them over its control logic; two
landed beside another cluster and were dropped, which leaves 15 clusters,
9 of them over the control logic. The top has 12, 6 of them over its
control logic and one in the fence.

============================================  ===============  ===============
Result (make_signoff_10)                      Tile             Top
============================================  ===============  ===============
Clusters, cells in each                       15, 16           12, 16
Spare cells                                   240              192
Share of placed cells                         0.91%            1.49%
Share of placed cell area                     0.77%            1.18%
Share of leakage at TT                        0.11%            0.08%
Clock power that they add                     45.4 uW (0.22%)  36.3 uW (0.18%)
Farthest functional register from a cluster   34.2 um          42.1 um
============================================  ===============  ===============

The shares count the spares against the level's placed cells and their area
(26,475 and 3,849 um2 in the tile, 12,895 and 2,019 um2 at the top, spares
included), and against the leakage of the level's own cells in sign-off's
power check at TT (29.6 uW in the tile, and 33.2 uW over the top's own
cells, which is all that its instance list holds). The clock power is
sign-off's power of the spare flops and clock gates at the power virus
(24.6 uW in the tile, 19.7 uW at the top) and the switching of their clock
pins' capacitance (0.48 fF a flop and 2.19 fF a clock gate at TT) at 0.7 V
and 1.06 GHz, 1.39 uW a cluster; its share is of the tile's 21.01 mW and of
the top's own 20.20 mW without the tiles. In the tile the farthest register
(``r2_neg[3]``) lies 34.2 um from a cluster, beyond the pitch, because the
clusters stay out of the trees' rows. At the top every register lies within
the pitch.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change takes its cells from the clusters nearest the fix, which
``spare_cells.txt`` in each level's hand-off lists with their places. On
the released final database each input that the change uses is cut from
its tie and joined to its new net, each output that it uses is joined, and
the functional nets that the fix changes are cut and joined again. No cell
is added, removed, moved or resized, fill included, so only the metal and
via layers change. The touched nets are routed again incrementally from
the released routes, and the result is extracted and timed as for a
release. Sign-off's ``frozen`` check then judges it against the released
database, as the integration notes (Spare cells and metal-only changes)
show.

A change of this kind was made on the released tile to try the procedure
(metal_trial_1). Two inverters of cluster 3 were put in series before the
data pin of ``r3_ctrl[10]``, which keeps the function, so that equivalence
with the unchanged synthesized netlist proves it. Four nets were routed
again and no cell moved, and the changed tile passed its whole sign-off
under the release bars, ``frozen`` included, with every timing figure of
the release unchanged. The path's setup at SS fell from 749.6 to 710.3 ps,
39 ps for two cells and their wires within one cluster.
The same change at the top, with two inverters of the scoreboard's cluster
5 before ``u_scoreboard.meta_vd[4][0]``, passed the top's whole sign-off
the same way, its path losing 33 ps (metal_trial_2).

Release 1.2
~~~~~~~~~~~

A core reset clears the sticky flags, OP_COUNT and ERR_COUNT, but in 1.0
and 1.1 software learns of it only from a STATUS read during the reset or
from a transfer that the reset ends with ``apb_pslverr``. A reset that falls
between two reads and ends before the second is never reported, so a reader
that takes OP_COUNT differences modulo 2^32 sees the restarted count as a
wrap of about 4.3e9 operations and loses the flags it had not read. Release
1.2 adds STATUS bit 3 ``RESET_SEEN``, which every core reset sets and the
first returning STATUS read clears, and moves ID's revision to 0x02
(``doc/interface.rst``, Registers). The bit is cleared on read rather than
written one to clear, because ``request_clear`` carries three bits across
the handshake and a fourth would need a ``pclk`` register, while every
spare flop is clocked by ``clk``.

The change is made in the metal and via layers of release 1.1's top, so
that the masks of the base layers are kept. The tile does not change. The
RTL of release 1.1 stays in ``rtl/``, so that make rebuilds the released
databases unchanged, and the change stands in ``eco/``: a patch of
``vmul_status_sync.sv`` and ``vmul_apb_regs.sv`` (the 1.2 ID value is
written there, not in the package that the tile shares), patches of the
testbench and model, and ``eco/design.json``, which names the patched
copies that make writes under ``build/eco``. The layout change is the edit
list ``flow/metal/vmul_top_eco.txt``, applied to a copy of the released
final database by the metal-only change stage (``make vmul_top-eco``).

The new register is cluster 0's spare ``SDFHx1`` on the status registers'
clock leaf. It has only an inverted output, so its next state is written
for QN as ~(reset_n & (QN | status_read)) in one AOI22, where status_read
(a STATUS read with a clear reset flag) takes two NOR2, an inverter and a
NAND2. An inverter and an OAI22 add STATUS decode & ``RESET_SEEN`` to bit
3 of the captured read value. In the ``pclk`` domain one XOR and one XNOR
with the immediate ID read term move ID's one from bit 8 to bit 9, because
under that term bit 8's next state was one and bit 9's zero. Eleven cells
of cluster 0 are used and three stay on their ties. The flop joins scan
chain 0 between ``return_data[15]`` and ``return_data[16]``, two flops on
its own leaf and away from every lock-up latch, so the chain grows to 717
flops and now inverts, and the change writes the 1.2 chain record that
the chain trace, the scan shift and the floorplan and scan check read
(eco_1, eco_scan_1).

The changed top has its own sign-off configuration
(``signoff/vmul_top_eco.toml``) with the same locked limits, the patched
RTL and its synthesized netlist, and a ``frozen`` table that keeps the
released top's netlist, base layers, placement, clock tree, ports, pins,
pin order and outline, except the fifteen cells that the change rewires.
Equivalence proves the changed layout equal to the patched RTL. Like
``reset_flag``, the new register depends on the handshake registers that
have no reset, so the usual four-state run leaves it out, and a second run
that holds ``rst_n`` until the first request has crossed probes both
(xcheck_4). The tile and the changed top passed sign-off under the release
bars from a clean checkout (make_signoff_14). Every figure of 1.1 held but
four of the top, each named with its path in release_1_2: the worst setup
at SS fell by 0.025 ps on the same port path, because the port budgets now
count from another reference register, and the APB read data path through
the new XNOR2 keeps 4056 ps in shift.

Verification
------------

The specification and a Python reference model (``model/vmul_model.py``)
came before the RTL. The model computes the lane arithmetic of every mode,
the tile cycle by cycle and the cluster's core side cycle by cycle. Its
tests (``tests/model/test_model.py``, run with pytest from the repository's
root) check 19 known answers, each against a planted fault in a copy of the
model that it must catch, and replay the vector files. The model writes
the vector files in ``tests/cases/`` that both testbenches replay
(``model/gen_cases.py``).

Each level has a self-checking testbench written from this specification
and the interface by an engineer other than the RTL's author, with at most
twelve runs that take under 40 s together. Sign-off runs them on the RTL
and, from three random starts and all ones, on the synthesized and the
final netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Testbench
     - Runs, by their arguments
   * - tile
     - ``tb/vmul_tile_tb.sv``
     - ``+test=workload``, ``+test=modes``, ``+test=dot``,
       ``+test=bypass``, ``+test=reset``,
       ``+test=random +seed=1 +cg_force=toggle``,
       ``+test=random +seed=2 +cg_force=1``, ``+test=cases``
   * - top
     - ``tb/vmul_top_tb.sv`` with ``tb/vmul_top_tests.sv`` and
       ``tb/vmul_top_apb.sv``
     - ``+test=workload``, ``+test=modes``, ``+test=bypass`` (with hazards
       and ``iss_fwd_en``), ``+test=apb``, ``+test=core_reset``,
       ``+test=reset_pulse``, ``+test=apb_reset``, ``+test=replay``,
       ``+test=random +seed=1``, ``+test=random +seed=2``

The workload run of each level prints the figures of the specification's
goals, counting only results that it checked. The run lists stand in
``designs/vmul_tile.json`` and ``design.json``.

=================================  ====  =======  ================================
Figure                             Tile  Cluster  Result
=================================  ====  =======  ================================
``lane_ops_per_cycle``             1.0   8.0      1.0 and 8.0 (make_signoff_11)
``dependent_acc_per_cycle``        1.0   1.0      1.0 and 1.0 (make_signoff_11)
``madd_latency_cycles``            6     9        6 and 9 (make_signoff_11)
=================================  ====  =======  ================================

Every run of both testbenches passes on the RTL and on both netlists, and
both levels meet the coverage and mutant bars and their goals
(make_signoff_11). Five tile mutants in control logic survive sign-off's
mutant check around the registered override (``gate_force`` stuck at 0
twice, the enables of the first two stages stuck at 1, and ``r2_valid``
stuck at 1 in the third stage's enable), because no port shows them.
``make bench-gates-fault`` catches each of them in a copy of the tile
(top_bench_2). The Rockjumper-VMUL design review lists them with the
cluster's two survivors.

Smoke tests of single units build with the same simulator as sign-off's
bench and end with a PASS line or a failure. ``tests/unit/run_tile_smoke.sh``
drives random legal operations through the tile against its own reference.
``tests/unit/top_smoke_run.py`` runs four benches: the scoreboard and
staging, the reduction and writeback, the APB registers with the status
crossing, and the whole cluster. Both passed in top_bench_2.

The project's own scripts cover what sign-off does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check
     - Make target and script
     - Last recorded result
   * - Scan shift through every chain, with a netlist trace of each chain's
       length and inversions
     - ``vmul_tile-scan-sim`` and ``vmul_top-scan-sim`` in
       ``tools/checks.mk``, ``tests/scan/``
     - All 4 chains of the final tile and all 37 of the final cluster pass,
       with the spare flops counted apart (make_signoff_11).
   * - Four-state simulation in which no control output is unknown after
       reset
     - ``vmul_tile-xcheck`` and ``vmul_top-xcheck``, ``tests/xcheck/``
     - Pass on the synthesized and final tile, whose probes include its
       15 spare clock gates and 15 spare flops (make_signoff_11). The
       top's check, which also probes its 37 clock gates (12 of them
       spare), 12 spare flops and 39 control register bits, passes on the
       synthesized, placed and final top (xcheck_3, make_signoff_12).
   * - Flat timing of the cluster over the tiles' netlists and parasitics,
       setup at SS and hold at SS and FF, failing on a worst slack below
       zero or a failing staging-to-tile path
     - ``flat-timing``, ``scripts/flat_timing.tcl``, and
       ``flat-timing-fault`` with a fault copy of the top's constraints
     - Pass in ``func`` and ``shift``, and the fault copy fails in both
       modes with the 15 listed figures named (flat_check_1,
       make_signoff_15). The tiles' views carry arcs to the scan outputs
       (tile_pins_1), and the least hold at FF is a tile's scan path
       (timing_balance_1).
   * - Floorplan and scan targets (utilization, keep-outs, pin sides,
       channel widths, M6 reservation, M7 crossings, chains, routing
       layers, spare clusters and their nets)
     - ``check-floorplan``, ``scripts/check_floorplan``, and
       ``check-floorplan-fault``, ``tests/floorplan/spare_fault.py``
     - All 28 items pass, and the fault with one spare cell connected
       fails ``tile.spare_nets`` (make_signoff_11).
   * - SLVT share (at most 35%) and utilization of each level
     - ``vt-share``, ``scripts/vt_share``
     - Pass (make_signoff_11). SLVT is 7.4% of the tile's and 3.7% of the
       top's placed cells, spares left out, and 6.2% and 9.9% of the final
       cells with the hold buffers.
   * - Static IR estimate of the top from the real bump sources
     - ``vmul_top-ir``, ``scripts/ir_estimate.tcl``
     - 1.28% on VDD, 1.06% on VSS on the placed top (top_place_3).
   * - Both levels' drops added per rail at 1.25 times power
     - ``ir-sum``, ``scripts/ir_sum.py``
     - Pass against 3% (make_signoff_11), with the figures in IR budget.
   * - Column heights of the trees
     - ``scripts/column_heights.py``
     - The table in Multiplier.

Each check that the project writes was seen to fail on a bad input
(tile_checks_1, top_checks_1, scan_sim_1, scan_sim_2, xcheck_1,
xcheck_2, xcheck_3, top_ir_3, flat_check_1), and every ``make signoff``
runs ``check-floorplan-fault`` (make_signoff_11) and the flat timing
fault (make_signoff_15).

Both levels pass their whole sign-off under the release bars in one
``make signoff`` from a clean checkout of the release commit, and so do the
scan shift, four-state, flat timing, floorplan, threshold and IR sum checks
above, which it runs after sign-off (make_signoff_11, release 1.1). It
was held to the rows that make_signoff_10 wrote on the same layouts, and
``signoff/pending`` is empty.

Hand-off
--------

For each level the build delivers the GDS, the LEF, Liberty at SS, TT and
FF, the final netlist, SPEF and the SDC of each mode, and the power-virus IR
maps of both levels. The tile's LEF carries the reserved M6 bands as
obstructions. Each timing view is written in a session of its own corner
from constraints without a driving cell on the clock port. The
Rockjumper-VMUL integration notes list the views and the make targets that
write them, and the README lists what is still open.
