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
implementation specification.

Levels and names
----------------

=====  =============  ======  =================  ==========================
Level  Module         Copies  Planned cells      Sign-off configuration
=====  =============  ======  =================  ==========================
tile   ``vmul_tile``  8       26,000             ``signoff/vmul_tile.toml``
top    ``vmul_top``   1       14,000 of its own  ``signoff/vmul_top.toml``
=====  =============  ======  =================  ==========================

The tile is instantiated as ``g_lane[k].u_tile`` with no parameter override.
Lane k owns bits 64k+63 to 64k of every bus. The sizing parameter is
``ACC_ENTRIES`` in ``rtl/vmul_pkg.sv``, the number of accumulator entries in
each lane (2 to 6, about 1,000 tile cells each). It is set from the first
synthesis to the value that comes nearest 26,000 tile cells, which is 6.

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

=====  ===================  ==================================================  ==============
Cycle  Unit                 Work                                                Register
=====  ===================  ==================================================  ==============
0      top stage            Operands and op word into the spine. The source      STG
                            register numbers are compared with the issue
                            history on the port word.
1      top scoreboard       Decode, entry table, tile control word. The          tile R1
                            control and operands cross the spine into the
                            tiles.
2      tile E1              Operand bypass select, Booth radix-4 encode of B.    R2
3      tile E2              Partial products, five levels of each tree.          R3
4      tile E3              Merge of both trees with C and the constant row.     R4
5      tile E4              Entry select, 4:2 compressor with lane carry-kill,   R5, entry
                            entry write.
6      tile E5              128-bit carry-propagate adder, result formatting.    R6 (out_res)
7      top reduction        Carry-save reduction across the eight lanes.         RED
8      top reduction and    Reduction adder, lane select.                        WB
       writeback
=====  ===================  ==================================================  ==============

The tile latency is 6 cycles from its input ports to ``out_res`` and the
cluster latency is 9 cycles from the issue ports to the writeback ports,
which meets the limits of 6 and 9. Throughput is one operation per cycle in
every lane, that is eight 64x64 multiply-adds or 64 8-bit products per
cycle. The accumulate loop closes within E4, so an accumulate can read the
entry written by the operation one cycle ahead, which gives one dependent
accumulate per lane per cycle.

The source compare runs in cycle 0 on the port word, and only its outcome
is registered, so that the control word has all of cycle 1 to cross up to
200 um of spine to the outer tiles. The op word's earlier budget (380 ps
against 515 ps for the operands) leaves room for the compare.

Each stage has about 650 ps of logic at SS after the register overhead, the
28 ps uncertainty and the 5% derates (an estimate until the tile is routed).

Multiplier
----------

Each tile multiplies its 64 bits of A by its 64 bits of B with Booth radix-4
encoding of B. Digit i takes the bits b[2i+1], b[2i] and b[2i-1] and has the
value -2 b[2i+1] + b[2i] + b[2i-1], so it lies between -2 and 2. The encoder
turns each digit into three selects: ``one`` (the magnitude is 1),
``two`` (the magnitude is 2) and ``neg`` (the digit is negative). Element
boundaries of the packed modes cut the digit chain, so that b[-1] is zero at
the first digit of every element. For an unsigned element of width W the
encoder adds one digit, which is b[W-1] and never negative.

A Booth row is W+2 bits wide. It holds the selected multiple of A (A or 2A),
inverted when ``neg`` is set, and its sign bit is inverted once more. The negation bit of a digit
goes two columns under the next row of the same element, where that row is
empty. The negation bit of the last digit of an element and the unsigned
extra digit share an extra row for that element. The sign extension that
the inverted sign bits leave out is one constant for each mode, which enters
at the merge.

The low tree takes the digits of B[31:0] and the high tree those of
B[63:32]. A tree holds 16 Booth rows and 4 extra rows
as 128-bit row vectors, and reduces them with rows of 3:2 compressors whose
carries are dropped at the element boundaries of the operation's layout. In
a dot product the partial products of a dot group start on the group's own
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
lie in the columns that they feed.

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
case analysis, and in ``func`` at 0. Every crossing between ``clk`` and
``pclk`` is a two-flop synchronizer (``vmul_sync``) or held data qualified by
a synchronized handshake. The constraints bound each crossing by a maximum
delay and check no hold on it, with the reason written beside each.

The constraints are ``constraints/vmul_tile.sdc`` and
``constraints/vmul_top.sdc``, arranged by mode, clock and interface, in ps
and fF.

Resets
------

Both resets are synchronous and active low, because the ASAP7 scan flops
have no asynchronous reset. The top registers ``rst_n`` once and copies the
second stage, one register for each tile and one for its own units. Each
copy drives one tile's ``rst_n`` and is registered once more inside it, and
the top's own copy passes a third stage in the top. A copy for each tile
keeps the reset net short, and the equal depth makes every core register
leave reset on the same edge. The stage count and the acceptance rule that
follows from it are given in the Rockjumper-VMUL interface (Resets).
``presetn`` resets the ``pclk`` registers directly.

Floorplan
---------

Lane tile
~~~~~~~~~

The tile is about 3:2, with all signal pins on its south (long) edge on M5
and ``clk`` at the middle of that edge. The pin of bit i of ``in_a``,
``in_b``, ``in_c`` and ``out_res`` lies near the x that the datapath gives
weight i, and the control, valid, reset and scan pins lie near the middle.
The height is an even number of 0.27 um rows, so that the MX copies keep the
rail order of the R0 copies, and a whole number of the 5.4 um M6 strap
pitch, so that the straps and the reserved bands repeat alike in every copy.

The regions follow the data flow from the pins. The operand registers (R1),
the bypass history and R6 lie along the pin edge. The accumulator file and
the final adder lie above them. The Booth encoder, the partial products and
both trees lie in the north half, bit-sliced, with x following the column
weight.

A third of the tile's M6 tracks is reserved for the register-file buses of
neighbouring execution units, which chip integration routes across the
tiles. The reservation is a set of evenly spaced horizontal bands of M6
routing blockage, one in each gap between the M6 strap pairs, written into
the tile's LEF as obstructions. The tile routes nothing there, and neither
does the top.

Cluster
~~~~~~~

The upper row of four tiles is placed at R0 with its pins facing south and
the lower row at MX with its pins facing north, both onto the spine. Column
c holds the tiles of lanes c (upper) and c+4 (lower). The staging registers
of a column lie in the spine under it. The scoreboard and the registers that
take the reduction's carry-save sum are fenced at the middle of the spine,
because the scoreboard drives all eight tiles and the sum gathers all eight
lanes. The APB registers and the status crossing lie at the west end, next
to their pins. Rows stay free for 1.08 um (four rows) next to each tile row,
so that no cell sits under the ends of the tiles' M5 pins.

The column pitch is the least whole number of M7 same-rail pitches
(5.184 um) that leaves a channel of at least 4.8 um beside the tile. The
same-rail pitch is twelve steps of 0.432 um, the least step common to the
site (0.054 um) and the M5 pin tracks (0.048 um), so every tile stays on
both grids. Every channel then lies between 4.8 and 9.98 um, within the
limit of 10 um.

The operand and writeback pins lie on the north edge on M7. The pins over
column c carry lanes c and c+4 in bit order, each at the x of the matching
tile pin, so that the wires drop straight over the column's upper tile to
the spine. The issue pins, ``clk``, ``rst_n`` and the writeback control pins
lie at the middle of the north edge, also on M7, and keep clear of the M7
supply straps. The APB pins, ``pclk``, ``presetn`` and the scan pins lie on
the west edge of the spine on M4. The Rockjumper-VMUL integration notes
give the pin table.

The tiles route on M2 to M6 and the top on M2 to M7. M8 and M9 carry power
only.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the north edge, runs down to the centre
of the spine and along it as a trunk to the eight tiles and the top's own
registers. The top's tree is balanced to the tiles' internal registers, not
to their clock pins. Each tile's clock pin is reached earlier than the
top's registers by the tile's own insertion delay at each corner, read from
the tile's timing views. Without this, the tile's R1 would be clocked about
85 to 100 ps after STG at FF, and the 1,700 staging-to-tile paths would
need about 5,000 hold buffers in the spine. Flat timing of both levels at FF
after the top's first clock tree is to confirm the balance.

Power grid
----------

Tile
~~~~

The tile has M1 and M2 followpins under the rows, M5 straps, and M6 straps
at the stock 5.4 um pitch (0.288 um wide, 0.096 um apart, VDD and VSS in
pairs). The M6 straps run the full width of the tile and are its supply
pins. The stock pitch keeps M6 signal tracks over the trees, where M6 is
shortest. Doubling the M6 straps there would take about 27% of the M6
tracks that remain after the reserved third, for a tile drop of only 0.1 to
0.2%.

Top
~~~

The top draws M7 straps over the whole die, 0.544 um wide. Over the tiles
they stand at a same-rail pitch of 5.184 um and reach down to the tiles' M6
pins. In the channels and the spine every other pair continues. M8 and M9
straps of 1.6 um at a pitch of 5.2 um cover about 62% of each layer. Added
straps and vias over the trees are to clear the hot spots that the
power-virus IR map shows. The spine has its
own M1 and M2 rails, M5 straps at 2.7 um and M6 straps at 5.4 um. The first
IR estimate showed that the spine's M5 pitch sets the drop under the staging
registers' clock gates (run record top_ir_1).

A tile's supply enters only where the top's M7 straps cross its M6 straps.
The crossings lie at fixed x in tile coordinates, the same in every copy,
because the column pitch is a whole number of same-rail pitches and an MX
copy mirrors only in y. The tile's own IR analysis therefore places its
sources only at those crossings. The Rockjumper-VMUL integration notes give
the positions.

Bumps
~~~~~

Supply enters from bumps on the chip's 50 um grid, VDD and VSS in a
checkerboard, each feeding the M9 straps of its net under its 16 um pad at
several points. The cluster is placed with grid points at (7 + 50i,
7 + 50j) um from its lower-left corner, VDD where i + j is even. On a cluster
about 432 by 164 um this gives four rows of nine, 36 bumps. The outer rows
(7 and 157 um) lie over the tree halves of the two tile rows, and the inner
rows (57 and 107 um) over their pin halves next to the spine.

IR budget
---------

The limit is 3% static drop per rail from the bump at 1.25 times the
power-virus power. Static drop scales with current, so this is 2.4% at the
power-virus power, which is the power that sign-off's IR check applies. The
two levels' drops add, and the 2.4% is shared as 1.9% for the top and 0.5%
for a tile. Most of the drop lies between the bumps and the tiles' M6 pins,
because the current spreads from bumps 50 um apart through the thin M9 and
M8. Inside a tile the path from an M6 strap down to the cells is a few
microns long, and the tile's own drop is estimated at 0.1 to 0.2%.

The tile's 0.5% includes the drop along its M6 straps between the feeding
M7 straps, which neither level would see if the tile were fed along the full
length of its M6 pins. For a strap that carries a uniform current I per
unit length, with resistance r per unit length and fed every L, the worst
drop is I r L^2 / 8. At 50 uA/um on the 1.3 ohm/um M6 strap, same-rail M7
straps 20 um apart would add 3.3 mV (0.5% of 0.63 V), so that both levels at
their limits would make 2.9% at 1.0 times and 3.6% at 1.25 times. At the
planned 5.184 um the term is 0.2 mV (0.03%).

The first estimate on the top's trial placement read 1.40% on VDD and 1.27%
on VSS against the top's 1.9% (run record top_ir_1). It rests on a
vectorless activity that gives about 2.8 W/mm2, roughly 1.7 times the
expected density, and is an estimate, not sign-off.

Main sizes and margins
----------------------

Tile outline
~~~~~~~~~~~~

The tile outline is fixed at RTL freeze for 52% utilization. With the
planned 26,000 cells and an average cell area of about 0.132 um2, the cells
take about 3,430 um2, and at 52% the core is about 6,600 um2, that is about
100 by 66 um at 3:2. The height is rounded to a whole number of 5.4 um strap
periods, which is also an even number of rows. The trial outline of the
layout scripts is 97.2 by 64.8 um (240 rows).

The first placement of the tile (24,755 cells in 3,644 um2, 59.9% of the
trial outline, before ``ACC_ENTRIES`` rose from 4 to 6) averages 0.147 um2 a
cell. If that holds at RTL freeze, 26,000 cells need a core of about
7,350 um2 (an estimate). The outline then grows in height, not in width, so
that the column pitch of 103.68 um stays and with it the cluster's width and
its nine bump columns. The tile can widen only to about 98.8 um, which
leaves the least channel of 4.8 um, and then needs 75.6 um of height (14
strap periods, 280 rows), a ratio of about 1.3. The cluster's height
grows to about 180 um, which still holds four bump rows with the outer rows
over the tree halves.

Channels and cluster
~~~~~~~~~~~~~~~~~~~~

Nothing but power crosses the channels, since every tile pin faces the
spine. A channel therefore only has to hold the M7 straps that continue
between the tiles and keep the two tiles' edges apart, and the
specification caps it at 10 um. The trial column pitch is 103.68 um (20
same-rail pitches), which leaves 6.48 um channels beside a 97.2 um tile.
Four columns and the margins at the west and east edges give a cluster
432 um wide.

Spine
~~~~~

The top's 14,000 cells at about 0.15 um2 each (the top's first placement
averages 0.153 um2) take about 2,100 um2. Spread along the 428 um of spine
rows at the top's placement density of 0.55, they need about 9 um of rows.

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
this to about 24 um. The trial floorplan uses 88 rows (23.76 um).

The cluster's height is two tile heights and the spine. With the trial tile
(2 x 64.8 + 23.76 um) that is 153.36 um, and the 164.16 um of the trial
floorplan leave 5.4 um at the north and south edges.

Port budgets
~~~~~~~~~~~~

The top's port budgets are the specification's and count from the mean
clock arrival at the top's registers. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load.

===============================  =========================  ============================================
Ports                            Budget                     Time left inside the cluster at 943 ps
===============================  =========================  ============================================
``opnd_*``                       515 ps input delay         400 ps to STG, over about 70 um of M7 down
                                                            the column's upper tile
``iss_*``                        380 ps input delay         535 ps for the source compare before STG
``wb_*``                         425 ps output delay        490 ps from WB to the north pins
``apb_*``                        5 ns input and output      registered on both sides, no path through
===============================  =========================  ============================================

The tile's budgets follow from the top's placement and are not locked. The
first figures in ``constraints/vmul_tile.sdc`` are estimates made before
the top was placed, and they are revised from the placed top.

==================================  ===============  ========================================================
Tile ports                          Budget           Derivation (estimates, SS with derates)
==================================  ===============  ========================================================
``in_a``, ``in_b``, ``in_c``        150 ps input     STG clock-to-output 70 ps, up to 50 um of spine wire
                                                     40 ps, skew between the top's and the tile's registers
                                                     40 ps
``in_valid``, ``in_ctrl``           350 ps input     scoreboard register 70 ps, decode 200 ps, up to 200 um
                                                     of buffered wire to the outer tiles 80 ps
``rst_n``, ``cg_force``             150 ps input     a top register 70 ps and 200 um of wire 80 ps
``out_res``                         350 ps output    200 um of wire to the middle 80 ps, four full-adder
                                                     levels of the reduction 200 ps, setup 25 ps, skew 40 ps
==================================  ===============  ========================================================

The least input delay of the tile is 10 ps, the fast clock-to-output of a
top register (28 ps) less 18 ps of skew.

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

The workload runs use B = 0x6666_6666_6666_6666 (digits -2, +2, -2, ...) and
B = 0xCCCC_CCCC_CCCC_CCCD (digits +1, -1, +1, ...) in turn, which meets both
conditions, so all 96 selects of a lane flip every cycle. A alternates
between 0x5555_5555_5555_5555 in the cycles of the first B and
0xAAAA_AAAA_AAAA_AAAA in those of the second. The multiple that a row
selects (2A in the first cycle, A in the second) is then the same bit
pattern while ``neg`` inverts, so every partial-product bit changes as
well.

The workload is the first run of both testbenches. Its activity gives the
power of both levels, and therefore the IR drop that sign-off checks.

Design for test
---------------

The design is full scan with ASAP7 scan flops. The flops are swapped for
scan flops after the floorplan and stitched by location after a first global
placement. Each tile has 4 chains, and the top has 4 chains in ``clk`` and 1
in ``pclk``. The top brings every tile chain to its own pair of cluster scan
ports, so the cluster has 37 chains. The port map is in the Rockjumper-VMUL
interface (Scan). The scan flop (SDFH) has only an inverted output, so a
chain may invert, and no chain ends on the first stage of a synchronizer.

ASAP7 scan flops have no asynchronous reset, which is why no flop uses one.
Clock gates are the kit's ICG cell behind ``vmul_clock_gate``, with SE on
``scan_en``, so every gate is open in shift. In the RTL the scan outputs are
zero, and the scan ports appear in the sign-off configuration as inserted.

Verification
------------

The specification and a Python reference model (``model/vmul_model.py``)
come before the RTL. The model computes the lane arithmetic of every mode,
the tile cycle by cycle and the cluster's core side cycle by cycle, and its
tests (``tests/model/test_model.py``) check known answers and are each seen
to fail on a deliberately wrong model. The model writes the vector files in
``tests/cases/`` that both testbenches replay.

Each level has a self-checking testbench written from this specification
and the interface by an engineer other than the RTL's author, with at most
twelve runs that take under 40 s together. The top's testbench is still
being written, and its run list holds only the workload so far.

========  ===========================  ================================================
Level     Testbench                    Runs
========  ===========================  ================================================
tile      ``tb/vmul_tile_tb.sv``       workload, modes, dot, bypass, reset, two random
                                       runs with ``cg_force`` toggled and held, model
                                       vectors
top       ``tb/vmul_top_tb.sv``        workload, modes, bypass (with hazards and
                                       ``iss_fwd_en``), apb, core reset, reset pulses
                                       during APB, APB reset, model replay, random
========  ===========================  ================================================

The workload run of each level prints the figures of the specification's
goals, counting only results that it checked.

=================================  ====  =======
Figure                             Tile  Cluster
=================================  ====  =======
``lane_ops_per_cycle``             1.0   8.0
``dependent_acc_per_cycle``        1.0   1.0
``madd_latency_cycles``            6     9
=================================  ====  =======

Sign-off runs the benches on the RTL, on the synthesized netlist and on the
final netlist, and requires 90% line and branch coverage and the catch of 26
of 30 mutants over all modules and 14 of 20 in control logic. Survivors are
answered with better tests.

The project's own scripts cover what sign-off does not measure. The first
three in this list are planned and not written yet.

* A scan shift simulation through every chain of both levels.
* A four-state simulation in which no control output is unknown after
  reset.
* Flat timing of both levels across the hierarchy, at SS and FF.
* ``scripts/check_floorplan``, which holds both placed levels to the
  floorplan and scan targets (utilization, keep-outs, pin sides, channel
  widths, M6 reservation, chains, routing layers).
* ``scripts/vt_share``, the SLVT share (at most 35%) and utilization of each
  level.
* ``scripts/ir_estimate.tcl``, the top's IR estimate from the real bump
  sources before the outline is frozen.
* ``scripts/column_heights.py``, the table above.

Hand-off
--------

For each level the build delivers the GDS, the LEF, Liberty at SS, TT and
FF, the final netlist, SPEF and the SDC of each mode, and the power-virus IR
maps of both levels. The tile's LEF carries the reserved M6 bands as
obstructions. Each timing view is written in a session of its own corner
from constraints without a driving cell on the clock port. The
Rockjumper-VMUL integration notes describe how the cluster is placed and fed
on the chip.
