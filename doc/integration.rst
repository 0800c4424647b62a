Rockjumper-VMUL integration notes
=================================

You place Rockjumper-VMUL as one hardened block, ``vmul_top``, in each core's
vector execution partition. It contains eight copies of the lane tile
``vmul_tile`` in two rows on either side of a horizontal spine. Supply comes
from the chip's bumps straight above the cluster, its signal pins lie on the
north edge and on the west end of the spine, and a third of the tiles' M6
tracks stays free for the register-file buses of the neighbouring execution
units. The behaviour at the ports and registers is specified in the
Rockjumper-VMUL interface, and the reasons for the sizes below in the
Rockjumper-VMUL plan.

Coordinates are in microns from the lower-left corner of the cluster, or of
a tile where the text says tile coordinates. Every figure names the run in
``runs/`` that measured it. Positions are those of the routed layout of
top_route_1 over the tile of tile_route_1, as the scripts named in each
table compute them. The scripts derive every position from the tile's LEF,
so a change of the tile's outline moves them by the same rules.

Release 1.1 of the cluster, with the spare cells, is signed off at both
levels by one ``make signoff`` from a clean checkout (make_signoff_10), and
under the release bars by a second from a clean checkout of the release
commit (make_signoff_11), which built the same layouts. Release 1.0 (commit
bcc963d, make_signoff_7) had no spare cells. The README lists what stays
open.

Outline and bumps
-----------------

The cluster is 452.304 by 174.96 um. The tile row at the top is placed at
R0 with its pins facing south, the row at the bottom at MX with its pins
facing north.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Value
     - Rule, and the script that applies it
   * - Tile outline
     - 105.84 x 70.2 um (1,960 sites, 260 rows)
     - ``flow/tile/config.mk``, fixed at RTL freeze for 52% (tile_place_11)
   * - Column pitch
     - 114.048 um (22 M7 same-rail pitches)
     - Least whole number of 5.184 um that leaves a channel of at least
       4.8 um, ``flow/top/config.mk`` and ``flow/top/floorplan.tcl``
   * - Channel between tiles
     - 8.208 um
     - Column pitch less tile width, at most 10 um
   * - Tile columns (left edges)
     - x = 2.16 + 114.048 c, c = 0 to 3
     - Centred in the die, ``flow/top/floorplan.tcl``
   * - Lower tile row (MX, lanes 4 to 7)
     - y = 5.376 to 75.576
     - 24 nm under the spine's row grid, so that the MX pins have access
       over the M4 track inside them as the R0 pins do (top_route_1)
   * - Spine
     - y = 75.576 to 99.36 (88 rows less 24 nm)
     - ``TOP_SPINE_ROWS`` in ``flow/top/config.mk``
   * - Upper tile row (R0, lanes 0 to 3)
     - y = 99.36 to 169.56
     - ``flow/top/floorplan.tcl``

Column c (0 to 3) holds lane c in the upper row and lane c+4 in the lower
row. The spine keeps four rows free next to each tile row, so the top's
cells lie between y = 76.68 and 98.28.

You place the cluster on the chip's 50 um bump grid so that grid points fall
at (26.152 + 50i, 7 + 50j) from the cluster's lower-left corner, i = 0 to 8 and
j = 0 to 3. The point at (7, 7) must be a VDD bump, so that VDD lies where
i + j is even and VSS where it is odd. The cluster then holds 36 bumps, 18
VDD and 18 VSS. The rows at y = 7 and 157 lie over the tree halves of the
two tile rows, where the current is highest, and those at y = 57 and 107
over the tile halves next to the spine. The columns are centred on the
cluster's width, 26.152 um from the west and east edges, so that both ends
of the spine lie as near a column as its middle does; with the columns at
x = 7 the spine's east end lay 45 um beyond the last column and held the
top's worst drop (make_signoff_2). The pads of the bumps at the south edge
reach 1 um beyond the cluster's outline.

Each bump feeds the cluster's M9 straps of its own net that lie wholly under
its 16 um pad, at four heights (y - 6, y - 2, y + 2 and y + 6 um). These
are the feed points of the cluster's IR analysis, 200 for VDD and 200 for
VSS. ``make vmul_top-bumps`` writes them from the top's floorplan with
``scripts/bump_sources.tcl`` into ``signoff/vmul_top.bumps.toml``, which the
top's sign-off and IR estimate read. If you place the cluster at another
offset, the drop figures below no longer hold, and the file must be written
again and the drop measured again.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 40

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``opnd_a``, ``opnd_b``, ``opnd_c``, ``wb_data``
     - north, over the columns
     - M7
     - Column c carries lanes c and c+4 in the order of the matching tile
       pins, from x = 2.77 to 449.49
   * - ``wb_valid``, ``wb_err``, ``wb_tag``, ``iss_op``, ``iss_valid``,
       ``rst_n``, ``clk``, ``iss_fwd_en``
     - north, middle
     - M7
     - One group from x = 217.30 to 234.38, the writeback control pins
       first, then ``iss_op[31:16]``, ``iss_valid``, ``rst_n``, ``clk``
       (x = 227.41), ``iss_fwd_en`` and ``iss_op[15:0]``
   * - APB ports, ``pclk``, ``presetn``
     - west, within the spine
     - M4
     - y = 86.99 to 98.27
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west, within the spine
     - M4
     - y = 76.67 to 86.84
   * - VDD, VSS
     - whole die
     - M9
     - 1.6 um straps at a 5.2 um pitch, VDD first at x = 1.3

``flow/top/floorplan.tcl`` places every signal pin (top_route_1). Within a
column the operand and writeback pins follow the bit order of the tile's
own pins, so the wires drop straight down over the upper tile to the
column's staging registers in the spine. You must bring the register-file
buses of lanes c and c+4 to the north edge above column c. North pins keep
at least 0.318 um between their centres and the centre of an M7 supply
strap.

The tile's 289 signal pins lie on its south edge on M5, 0.3 um deep. Over
the pins' depth and 0.12 um beyond, the tile keeps M5 free of every other
net, so that a wire of yours that ends on a pin keeps its end-of-line zone
clear of the tile (tile_pins_1). The tile's abstract shows each pin with
its net's own M5 and a one-track lane on either side. The
operand and result bits run from x = 1.40 to 104.32 in tile coordinates,
and the control, scan, reset and clock pins form a group from x = 49.84 to
55.93, with ``clk`` at x = 53.24 (``flow/tile/pins.tcl``).

M6 tracks for the neighbouring units
------------------------------------

A third of each tile's M6 tracks is left to the register-file buses of the
neighbouring units, which you route across the cluster. The reservation is
one horizontal band in each gap above a pair of the tile's M6 straps,
placed centrally in the gap on whole M6 tracks. Each band is 28 M6 tracks
(1.792 um) high and spans the full width of the tile. The tile's 13 bands
hold 364 of its 1,097 M6 tracks (tile_place_11). ``flow/tile/m6_bands.tcl``
draws them as routing obstructions, and the tile's LEF carries every band as
an M6 obstruction, which the view script checks each time it writes the LEF
(handoff_1: all 13 bands whole).

.. list-table::
   :header-rows: 1

   * - Item
     - In tile coordinates
   * - Band k, k = 0 to 11
     - y = 2.992, 8.432, 13.808, 19.248, 24.624, 30.000, 35.440, 40.816,
       46.192, 51.632, 57.008, 62.448 to the same plus 1.792
   * - Band 12
     - y = 67.376 to 69.168, lower than the 5.4 um pattern, because the
       die's edge cuts its gap
   * - Tile M6 strap pairs, k = 0 to 12
     - VSS at y = 1.053 + 5.4 k, VDD at y = 1.437 + 5.4 k (centres),
       0.288 um wide, x = 0 to 105.84

The upper row is placed at R0, so a tile y becomes 99.36 + y in the
cluster. The lower row is mirrored, so a tile y becomes 75.576 - y. The
bands of all four tiles of a row lie at the same heights, so each band forms
a corridor across the row. The top keeps these corridors free of M6 across
the whole row, channels and margins included, and routes no M6 over a tile
(``flow/top/m6_keepout.tcl``, top_route_2).

Routing layers
--------------

=========  =================  ==================
Level      Signal routing     Power
=========  =================  ==================
tile       M2 to M6           M1, M2, M5, M6
top        M2 to M7           M1, M2, M5 to M9
=========  =================  ==================

Over the tiles the top uses M7 only. You may use the reserved M6 bands over
the tiles and their corridors across the rows, and nothing else of M2 to M9
inside the cluster's outline.

Power grid and drop
-------------------

The cluster's supply pins are its M9 straps. The tile's M6 straps are its
supply pins, in VSS and VDD pairs every 5.4 um over the full width of the
tile, and it has M5 straps every 2.7 um inside (tile_signoff_1). Over the
trees' rows (tile y = 4.32 to 55.08) one more M5 pair stands between every
two, and one more M6 pair in the free tracks of each 5.4 um period; these
M6 pairs are supply pins too but stop short of the tile's edges
(ir_hotspots_2). The top
lays 0.544 um M7 straps over the whole cluster and joins them to the tiles'
M6 pins with vias, so a tile's supply enters only where these M7 straps
cross its M6 straps. The tile's own IR analysis places its sources only at
those crossings (``signoff/vmul_tile.toml``), so the drop along the M6
straps between them is counted in the tile's share.

============  ======================  =========================================
Net           Strap centre            In the 105.84 um tile
============  ======================  =========================================
VDD           x = 1.944 + 5.184 n     n = 0 to 19, 20 crossings on each strap
VSS           x = 4.536 + 5.184 n     n = 0 to 19, 20 crossings on each strap
============  ======================  =========================================

In the cluster, add the left edge of the tile's column (2.16 + 114.048 c).
In the channels and the spine the pattern continues at the same 5.184 um
same-rail pitch (``flow/top/pdn.tcl``).

The specification allows 3% of static drop per rail from the bump at 1.25
times the power-virus power, for the whole cluster, tiles included. The
released cluster uses less than half of it. The top's and the tile's drops
add, and the sum below adds each level's worst pin, wherever it lies, so it
errs high.

.. list-table::
   :header-rows: 1

   * - Level and power
     - Share
     - VDD
     - VSS
     - Run
   * - Top, from the bumps to the tiles' pins and its own cells, with the
       tiles' power, at 1.0 times
     - 1.9%
     - 0.69%
     - 0.88%
     - make_signoff_11
   * - Tile, from the M7 crossings, at 1.0 times
     - 0.5%
     - 0.163%
     - 0.174%
     - make_signoff_11
   * - Both levels at 1.25 times
     - 3%
     - 1.07%
     - 1.31%
     - make_signoff_11

Nothing of yours may route on M8 or M9 over the cluster, and the drop
above assumes that every bump of the grid is present.

Power
-----

Power is sign-off's figure at TT on the final netlist with its extracted
parasitics, with the activity of a testbench run. The power virus is the
testbench run in which every lane issues a signed 64x64 multiply-add that
accumulates into one entry every cycle, with operands that flip every
Booth select every cycle (Rockjumper-VMUL plan, Power-virus workload).

.. list-table::
   :header-rows: 1

   * - Workload
     - Tile
     - Cluster
     - Runs
   * - Power virus at 1.06 GHz
     - 21.01 mW
     - 188.30 mW, with the eight tiles at 21.01 mW each
     - make_signoff_11
   * - Random mix of legal operations (the tile testbench's
       ``+test=random +seed=3``, 64% of cycles issue; the cluster
       testbench's ``+test=random +seed=1``, 8% of cycles issue, with the
       tiles counted at the tile's figure)
     - 8.90 mW
     - 77.0 mW: the top's own 5.78 mW and 8.90 mW for each tile (an
       estimate)
     - power_typical_1

No workload traced from a real program has been run. The random runs issue
random legal operations with random operands and formats, and idle cycles
that carry random data, so they stand in for a typical workload only until
such a trace exists.

Clocks
------

``clk`` (943 ps) enters at the middle of the north edge and ``pclk`` (10 ns,
asynchronous to ``clk``) on the west edge. In scan shift both run at
100 MHz. The top's clock tree runs down from the pin to the centre of the
spine and along it as a trunk to the eight tiles and the top's own
registers.

The tree is balanced to the tiles' internal registers, not to their clock
pins. The tree builder reads each tile's insertion delay at each corner
from the tile's Liberty, where it stands as the clock tree path of the
``clk`` pin, and reaches each tile's clock pin earlier than the top's
registers by that delay. The tiles' registers then line up with the top's
staging, scoreboard, reduction and writeback registers, and the paths from
the staging registers into the tiles need no hold buffer. The staging
registers' nine clock gates hang one tree level higher than the builder put
them, so that the staging registers are clocked ahead of the mean and take
the operand ports' hold with fewer buffers (top_route_5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - At FF, the clock at a staging register, at the tile's clock pin and
       at the tile's input register on the worst staging-to-tile path
     - 224.5, 144.7 and 266.0 ps
     - top_route_1
   * - Hold of the 1,712 staging-to-tile paths at FF and SS, flat
     - 21.0 ps and 82.5 ps
     - make_signoff_11

The cluster's Liberty gives its clock latency at each corner as the clock
tree path of ``clk``, as the tile's does. You balance the register file
that drives the operand ports against that latency, because the port
budgets below count from it. The top's Liberty is written from its final
database (see Hand-off views).

Port budgets
------------

The cluster's port budgets are the specification's. They count from the
mean clock arrival at the top's registers, which the hand-off constraints
name as the reference pin of every input and output delay. Inputs are
timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Latest
     - Least
   * - ``opnd_a``, ``opnd_b``, ``opnd_c``
     - ``func``
     - 515 ps input delay
     - 0 ps
   * - ``iss_valid``, ``iss_op``, ``iss_fwd_en``
     - ``func``
     - 380 ps input delay
     - 0 ps
   * - ``wb_valid``, ``wb_tag``, ``wb_err``, ``wb_data``
     - ``func``
     - 425 ps output delay
     - 0 ps
   * - ``rst_n``
     - both
     - half of the ``clk`` period
     - 0 ps
   * - ``apb_*``, ``presetn``
     - both
     - 5 ns input and output delay on ``pclk``
     - 0 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``shift``
     - half of the chain's clock period
     - 0 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``func``
     - a tenth of the chain's clock period
     - 0 ps

In ``shift`` the operand, issue, writeback and APB ports keep their
``func`` budgets. ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift`` by case analysis.

The least input delay of 0 ps on the operand and issue ports is the
interface's contract with the register file. You may let these inputs
change right at the mean clock arrival at the cluster's registers, and the
staging registers still capture the value of the cycle before. The top
clocks its staging registers one tree level ahead of that mean for this,
as far as the bound on port skew allows. The cost is in the top's hold
repair: 2,167 of the routed top's 2,446 hold buffers sit at the staging
registers' inputs from these ports (make_signoff_10, counted by
``make vmul_top-hold-buffers HOLD_STAGE=6_final``), and all 2,446 draw
1.66 mW of the top's power at the power virus. If the register file
can hold its operands for longer after the clock, you can agree a larger
least delay and save most of them.

Resets
------

Both resets are synchronous and active low, so ``clk`` runs while
``rst_n`` is low and ``pclk`` runs while ``presetn`` is low. After
power-up you:

1. Hold ``presetn`` low for at least one ``pclk`` cycle with APB idle.
   It resets the ``pclk`` registers in the same cycle, and CTRL returns to
   zero.
2. Hold ``rst_n`` low for at least one ``clk`` cycle, and let it return
   high only after the ``pclk`` cycle of step 1 (the Rockjumper-VMUL
   interface, Resets). It passes two register stages in the top and one in
   each tile, so every core register is reset at the end of cycle r + 3
   when ``rst_n`` is low in cycle r.
3. Issue the first operation no earlier than three cycles after ``rst_n``
   returns high. An operation is accepted in cycle k only when ``rst_n``
   was high in cycles k - 3 to k.

After that, each domain can be reset alone, and neither needs the other
first. A later core reset discards the operations accepted in the five cycles
before it, without a writeback, and clears the STATUS flags and counters.
CTRL lives in the ``pclk`` domain and keeps its value, and the clock-gate
override, which is off during a core reset, follows it again when the
reset ends. The accumulator entries and the datapath registers are not
reset. The Rockjumper-VMUL interface (Resets) gives the complete rules.

APB registers
-------------

APB runs on ``pclk`` with the usual setup and access phases, and
``apb_paddr`` is a byte address whose bits 1:0 are ignored. The
Rockjumper-VMUL interface (APB registers) gives every bit and the wait
states.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x564D0206
     - Code 0x564D, revision 0x02, ``ACC_ENTRIES`` (6); releases 1.0
       and 1.1 read 0x564D0106
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bit 0 ``CG_FORCE``, every clock gate of the top and the tiles open
   * - 0x008
     - STATUS
     - RW1C, RC, RO
     - 0x8 (0 in releases 1.0 and 1.1)
     - Sticky ``HAZARD`` (0), ``LAYOUT`` (1), ``ILLEGAL`` (2),
       ``RESET_SEEN`` (3), read-only and cleared on read (release 1.2;
       zero in 1.0 and 1.1), and ``CORE_RESET`` (8), read-only
   * - 0x00C
     - OP_COUNT
     - RO
     - 0
     - Operations accepted, modulo 2^32
   * - 0x010
     - ERR_COUNT
     - RO
     - 0
     - Operations written back with ``wb_err``, modulo 2^32

Other offsets complete with ``apb_pslverr`` and read zero. STATUS,
OP_COUNT and ERR_COUNT live in the ``clk`` domain, so their transfers take
fewer than 32 ``pclk`` cycles of wait states with ``clk`` at 943 ps. While the
core domain is in reset, a STATUS read returns ``CORE_RESET`` set without
wait states, and the other transfers to these registers complete with
``apb_pslverr``.

From release 1.2, ``RESET_SEEN`` tells you that the core domain was reset
since the last STATUS read that returned it, however short the reset was.
Every core reset sets it, and the first STATUS read that completes without
``apb_pslverr`` and is not answered during the reset returns it and clears
it. A read that ends with ``apb_pslverr``, or one answered during the
reset, leaves it set for the next one, and a reset in the same cycle as the
clearing read sets it again. Read OP_COUNT and ERR_COUNT, then STATUS, and
take differences from the previous sample's counts only when this STATUS
read and the previous one both completed without ``apb_pslverr`` and
returned ``RESET_SEEN`` and ``CORE_RESET`` zero; otherwise a core reset may
lie between the two samples. ID's revision (0x02) tells 1.2 from 1.0 and
1.1, which have no ``RESET_SEEN`` and read bit 3 as zero.


Scan
----

The cluster has 37 scan chains, each on its own pair of ports. ``scan_en``
is 1 in shift and 0 in functional mode, and opens every clock gate while it
is 1. Every scan output is 0 while ``scan_en`` is 0. A chain may invert,
because the kit's scan flop has only an inverted output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flops per chain
     - Run
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - the top's own
     - ``clk``
     - 716, 717, 717, 717
     - floorplan_check_1
   * - ``scan_in[4]``, ``scan_out[4]``
     - the top's own
     - ``pclk``
     - 59
     - floorplan_check_1
   * - ``scan_in[5 + 4k + j]``, ``scan_out[5 + 4k + j]``
     - chain j (0 to 3) of the tile of lane k
     - ``clk``
     - 892, 892, 892, 893 for j = 0 to 3
     - scan_sim_2

The top's chains were later ordered along its clock tree, which keeps the
flops of each chain (top_clock_1). Every chain was shifted through the
final netlists of both levels, the top's through its lock-up latches
(``vmul_top-scan-sim`` in make_signoff_10 and make_signoff_11). The stitch
writes each level's chains, with their ports, lengths and flops in order,
to ``scan_chains.txt`` in the level's layout results.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells, so that a logic fix found after
the base layers are fixed can be made in the metal and via layers alone.
They are in the hand-off netlists, layouts and SPEF of each level, and
``spare_cells.txt`` in each hand-off folder lists every cluster with its
centre and cells. The tile's LEF and Liberty views do not show them, since
none reaches a port.

Each cluster K holds the cells below, named ``spare_K_CELL_N`` after the
cell's name in lower case (``spare_3_nand2x1_1``, for example), and its
two ties ``spare_K_tielo`` and ``spare_K_tiehi`` on the nets
``spare_K_lo`` and ``spare_K_hi``. Every input of a spare cell is on one
of these nets and every output is open. The clock pins of ``spare_K_sdfhx1_0``
and ``spare_K_icgx1_0`` are on the level's ``clk`` tree, and the spares
are in no scan chain.

.. list-table::
   :header-rows: 1

   * - Cells
     - Per cluster
     - Use
   * - ``SDFHx1``
     - 1
     - a register bit (D, SE and SI tied low)
   * - ``ICGx1``
     - 1
     - a clock enable (ENA and SE tied low)
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a select between hold and load
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating terms, the merge of a compare
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare bit
   * - ``INVx1``
     - 2
     - either polarity
   * - ``BUFx2``, ``BUFx4f``
     - 1 each
     - the wires to and from the cluster
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the cluster's ties

All are RVT cells (``_ASAP7_75t_R``).

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps below were tried on the released tile with a change that keeps
the function, first on the tile (metal_trial_1) and then at the top
(metal_trial_2). ``make LEVEL-metal-trial`` and ``make
LEVEL-metal-trial-signoff`` run the trial of a level (``vmul_tile`` or
``vmul_top``), and serve as the pattern for a real change.

1. Choose the cells of the cluster nearest the fix from
   ``spare_cells.txt``. A cluster serves one added register bit with its
   next-state logic and one changed compare.
2. Write the edits as a list like ``flow/metal/vmul_tile.txt``. A line
   ``net NAME`` makes a new net, and ``connect CELL/PIN NET`` cuts the pin
   from its net and joins it to ``NET``, where ``@CELL/PIN`` names the net
   on that pin before any edit. Cutting a spare input from ``spare_K_lo``
   or ``spare_K_hi`` and joining a spare output are such lines. A spare
   flop that joins a scan chain is connected by such lines too (its SI to
   the chain flop's output net, its SE to that flop's scan enable, the
   next flop's SI to its QN), and a line ``scan CELL after FLOP`` then
   writes the changed chain record, once the script has checked that the
   connections make exactly that splice.
3. ``flow/metal/change.tcl`` applies the list to a copy of the
   released final database (``6_final.odb`` of the level) as a flow variant
   of its own. The spare cells and their tie nets are ``dont_touch``, so the
   script lifts the attribute for each edit and sets it again. It removes
   the wires of every net whose pins changed, routes them again between an
   incremental start and end of global routing and in detail, and writes
   the database, DEF and netlist. It stops if a cell was added, removed,
   moved or resized, fill included, if a net has no wires, or on a router
   marker or antenna violation, so only the metal and via layers change.
   The flow then writes the GDS, extracts and times the layout as for a
   release, and reports setup and hold at both corners, in ``func`` and
   ``shift``, of every pin that the list rewires, before and after the
   change. It also writes ``spare_cells.txt`` with the taken cells marked
   and ``metal_edits.txt`` with every rewired pin and its net, which the
   floorplan and scan check reads to judge the cells that the change
   uses.
4. For a change of the function, synthesize the changed RTL, whose netlist
   becomes sign-off's ``files.synth``, so that equivalence proves the
   change.
5. Run the whole sign-off with ``--release`` on a configuration that
   includes the level's own, names the changed layout's folder with
   ``-D layout=``, and adds a ``[frozen]`` table against the released
   final DEF, copied out of its build folder::

       [frozen]
       start = "release/vmul_tile.def"
       keep = ["netlist", "clock_tree", "base_layers", "ports", "pins", "pin_order", "outline"]
       except = ["spare_3_invx1_0", "spare_3_invx1_1", "r3_ctrl[10]$_DFF_P_"]
       reason = "the fix joins two spare inverters of cluster 3 before this register"

   ``base_layers`` holds every cell of the released layout in its place,
   fill too, which is a metal-only change. ``netlist`` holds every
   connection of the released netlist, and ``except`` names each cell
   whose pins the change rewires, the spare cells and the functional
   cells alike, by the names that the failure prints. A name that matches
   no change fails the table, and so does an ``except`` without a reason
   of three words or more. For a change that keeps the function, add
   ``logic`` to ``keep``, as the trial does. A change of the function
   leaves ``logic`` out and keeps ``placement`` as well, as
   ``signoff/vmul_top_eco.toml`` does for release 1.2.

Release 1.2's change
~~~~~~~~~~~~~~~~~~~~

Release 1.2 is the first change of function made this way, on the top
alone (``flow/metal/vmul_top_eco.txt``, ``make vmul_top-eco``, record
eco_1). It takes eleven cells of cluster 0, which lies between
``u_status_sync`` and ``u_apb_regs``, for ``RESET_SEEN`` and the ID
revision:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Taken
     - ``spare_0_sdfhx1_0``, ``spare_0_aoi22x1_0``, ``spare_0_oai22x1_0``,
       ``spare_0_nor2x1_0``, ``spare_0_nor2x1_1``, ``spare_0_nand2x1_0``,
       ``spare_0_nand2x1_1``, ``spare_0_invx1_0``, ``spare_0_invx1_1``,
       ``spare_0_xor2x1_0``, ``spare_0_xnor2x1_0``
   * - Left on their ties in cluster 0
     - ``spare_0_icgx1_0``, ``spare_0_bufx2_0``, ``spare_0_bufx4f_0``
   * - Functional cells rewired
     - ``_10911_`` (``return_data[3]``'s capture), the data pins of
       ``u_apb_regs.apb_prdata[8]`` and ``[9]``, and the scan input of
       ``u_status_sync.return_data[16]``
   * - Scan
     - ``spare_0_sdfhx1_0`` in chain 0 (``scan_in[0]``) after
       ``u_status_sync.return_data[15]``, 717 flops, inverting

The change writes its own ``spare_cells.txt``, in which every taken cell
is marked ``taken``, and its own ``scan_chains.txt``. Both are in the 1.2
hand-off folder, and a later change must start from them. The other
eleven clusters of the top and every cluster of the tile are untouched.

Hand-off views
--------------

``make`` builds both levels and writes the views of each into its own
folder under ``build/handoff``, every one from the level's final routed
database. The folder is written again only when the content of a view, the
constraints or the script that writes them changes. The rule then checks
that every file below is there and not empty and that the views come from
the final database, and fails otherwise. ``SHA256SUMS`` in each folder lists
the files with their checksums. ``make vmul_tile-handoff`` and
``make vmul_top-handoff`` write one level.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - File in ``build/handoff/vmul_tile`` and ``build/handoff/vmul_top``
     - Notes
   * - GDS
     - ``vmul_tile.gds``, ``vmul_top.gds``
     - The top's GDS has the tiles' layout merged in.
   * - LEF abstract
     - ``vmul_tile.lef``, ``vmul_top.lef``
     - The tile's LEF carries the reserved M6 bands as obstructions.
   * - Liberty
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - Each is written in a session of its own corner, from constraints
       without input drivers, since the model would count the clock port's
       driver into every arc. The top's views time the tiles with the
       tile's view of the same corner.
   * - Verilog netlist
     - ``vmul_tile.v``, ``vmul_top.v``
     - Without the physical cells (fill, taps).
   * - SPEF
     - ``vmul_tile.spef``, ``vmul_top.spef``
     - The kit's extraction rules hold one corner, so one SPEF serves SS,
       TT and FF.
   * - Spare cells
     - ``spare_cells.txt``
     - Every cluster with its centre in um and its cells by name and cell,
       for a metal-only change (see Spare cells and metal-only changes).
   * - SDC, by mode
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Written by the layout tool from the committed constraints with
       ``SDC_MODE`` set, as plain commands with propagated clocks and the
       reference pin named. They need no variable and no script of the
       project, and on the tile they time exactly as the committed
       constraints (handoff_1).

Both levels' parts were built and checked on their final databases by
``make`` in make_signoff_10 and again in make_signoff_11, 10 files and
``SHA256SUMS`` for each level.

Release 1.2 is handed off as the tile's folder above and the changed top's
own folder, ``build/handoff/vmul_top-1.2`` (``make vmul_top-eco-handoff``,
built in make_signoff_13 and make_signoff_14, 11 files and
``SHA256SUMS``). It holds the same files as the top's, written from the
changed database,
and the 1.2 ``scan_chains.txt``. The top's LEF keeps 1.1's pins and
outline, and only a few of its obstructions follow the new wires near
cluster 0.

The power-virus IR maps of both levels are sign-off's, in the ``ir``
folder of each level's sign-off report. ``doc/ir_top.png`` and
``doc/ir_tile.png`` draw them at 1.25 times power, and
``doc/ir_hotspots_top.png`` and ``doc/ir_hotspots_tile.png`` at 1.0 times
with the hot spots named (make_signoff_10).
