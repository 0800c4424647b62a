Rockjumper-VMUL design review
=============================

The plan went through two reviews against the Rockjumper-VMUL block
implementation specification, each working concrete cases through it. The
first gave faults 1 to 10 and the second, after the fixes, faults 11 to 14.
The plan of the spare cells gave faults 15 to 19, and the plan of release
1.2, a change of function made in metal only, gave faults 20 to 23. Every
fault was fixed in the plan or the interface, and none of the fixes
relaxed a requirement.

The last column names what covers each fault: a testbench run by its
arguments, a model test by its name, a run record in ``runs/``, or a script
with its make target. A row that says open names what is still missing.
The runs of both testbenches pass in sign-off on the RTL and on the
synthesized and final netlists of their level, in the release runs of 1.1
(make_signoff_11) and 1.2 (make_signoff_14, with release 1.2's testbench of
the top). The cluster testbench keeps 100% line and branch coverage
on the RTL (top_bench_1, top_bench_2).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Signed 64x64 with A = 1, B = -1 and C = 2 gave a high result of 1
       instead of 0, because a high result added C shifted up by 64 and lost
       the carry and sign out of the low half. High results of dot products
       were wrong the same way.
     - high
     - C is extended to 2W bits for every result, so the low and high
       results are the two halves of one sum. Only a packed high-half
       multiply adds C to the high half.
     - Model test ``test_known_answer[review_carry]``, tile run
       ``+test=modes``, cluster run ``+test=modes`` (top_bench_1).
   * - 2
     - In a signed 8-bit dot product four products share columns, so 16
       Booth rows and their negation bits make 20 bits in one column, while
       the stage split assumed 17.
     - medium
     - The split of the trees over E2 and E3 follows from the tallest
       column over every mode, signed and unsigned, dot included (20 rows,
       five levels in each stage).
     - Column-height table of the plan from ``scripts/column_heights.py``,
       tile runs ``+test=modes`` and ``+test=dot``, and the placed tile's
       stage timing in tile_place_3 (E2 22.1 ps, E3 64.1 ps of setup slack).
   * - 3
     - Writing CTRL.CG_FORCE to 1 reached only the top's clock gates,
       because the tile had no input for it, while the tiles hold most of
       the gates.
     - medium
     - Tile port ``cg_force``, driven from CTRL through a synchronizer and a
       register in the top, and registered once more in the tile
       (``gate_force``).
     - Assertion ``a_gates_forced`` in ``vmul_tile``, tile runs
       ``+test=random +seed=1 +cg_force=toggle`` and
       ``+test=random +seed=2 +cg_force=1`` and cluster run ``+test=apb``
       (CG_FORCE on with traffic), which ``make bench-gates`` repeats with
       every gate judged at every edge. There a lost override planted in a
       copy of the tile fails both tile runs (top_bench_2). Open: sign-off's
       benches may not reach inside the design, so the tile's mutants with
       ``gate_force`` stuck at 0 still survive sign-off's mutant check
       (top_bench_2).
   * - 4
     - A producer, one idle cycle, four other operations and a consumer six
       cycles later. Counting operations gave distance 5 and selected R6,
       which held the idle slot, so the operand was wrong with no error.
       After nine idle cycles a legal distance-10 consumer was flagged.
     - medium
     - The scoreboard's history holds nine issue cycles with a valid bit
       each and shifts every cycle. The tile's R6 to R10 shift every cycle
       and are not gated by valid.
     - Model tests ``test_known_answer[distances]`` and
       ``test_known_answer[review_idle_distance]``, tile run
       ``+test=bypass``, cluster run ``+test=bypass`` (distances 1 to 12
       with idle, busy and mixed gaps, top_bench_1).
   * - 5
     - An operation accepted in the first cycle after ``rst_n`` rose met a
       tile whose reset copy was still asserted. Its entry write was lost
       while the scoreboard marked the entry valid, and the next accumulate
       added an undefined entry without an error.
     - high
     - ``rst_n`` reaches every core register through the same number of
       stages, stated in the interface, and an operation is accepted only
       once the last copy has released the tiles.
     - Model test ``test_known_answer[reset_mid_traffic]``, tile run
       ``+test=reset`` on the RTL and, from three random starts and all
       ones, on both netlists (tile_signoff_1), cluster run
       ``+test=core_reset`` on the RTL (top_bench_1) and on both netlists
       in the top's whole sign-off (make_signoff_11).
   * - 6
     - A core reset of 1 to 4 ``clk`` cycles during a waiting APB read
       could fall between ``pclk`` edges, so the read completed OKAY with
       data from after the reset, or a stale acknowledge completed the next
       access with old data.
     - medium
     - A sticky core-reset flag on the ``clk`` side, cleared only by the
       handshake, and a four-phase handshake whose ``pclk`` side waits for
       the acknowledge to fall. Such a transfer ends with ``apb_pslverr``.
       Row 13 refines the flag.
     - Cluster run ``+test=reset_pulse`` (pulses during a waiting read with
       traffic running, then a STATUS read right after a pulse), passing in
       top_bench_1.
   * - 7
     - The cell ceiling of twice the estimate let a 75,000-cell tile pass,
       and the top's dependent-accumulate goal could be met by a figure
       summed over lanes with half the accumulates failing.
     - medium
     - The ceiling stays, because synthesis settings alone move the count
       by half. The size is held by ``ACC_ENTRIES`` and the outline frozen
       at 52%. The goals' figures are defined per lane in the slowest lane
       and count only checked results.
     - The cell count of every synthesis (acc_entries_1), 24,345 tile
       cells at 52.7% of the fixed outline (tile_place_11), tile run
       ``+test=workload`` with its goals met (tile_signoff_1), cluster run
       ``+test=workload`` at 8.0 lane results and 1.0 dependent
       accumulates per cycle (top_bench_1), and the goals check of both
       levels in the release run (make_signoff_11).
   * - 8
     - With bumps from (25, 25) um only three rows (27 bumps) covered the
       cluster, which scaled a measured 1.3% to about 2.7% for the top at
       1.0 times power, against 1.6%.
     - high
     - The cluster sits at (7 + 50i, 7 + 50j) on the bump grid, with four
       rows and 36 bumps and a row over each tile row's trees. M8 and M9
       cover most of each layer, each bump feeds the straps under its 16 um
       pad, and the 2.4% is shared as 1.9% top and 0.5% tile.
     - IR estimates of the placed top with the real bump sources,
       ``make vmul_top-ir`` (top_ir_1, 1.40% on VDD, and top_place_3,
       1.28%). Sign-off's IR check of the routed top with the tiles' power
       at 0.69% on VDD and 0.88% on VSS, of the tile at 0.163% and
       0.174%, and both levels added at 1.25 times power at 1.07% and
       1.31% (make_signoff_11).
   * - 9
     - A trunk balanced to the tiles' clock pins clocked R1 about 85 to
       100 ps after STG at FF, so about 1,700 staging-to-tile paths missed
       hold by about 40 ps, which costs about 5,000 hold buffers.
     - medium
     - The top's tree is balanced to the tiles' internal registers, each
       tile pin reached earlier by the tile's insertion delay at each
       corner.
     - ``make flat-timing`` with ``scripts/flat_timing.tcl`` on the routed
       cluster. The 1,712 staging-to-tile paths met hold by 35.3 ps at FF
       with no hold buffer of the top on them (top_route_1). On the
       released layouts they meet it by 21.0 ps at FF (make_signoff_11),
       and the top has 2,446 hold buffers, 2,167 of them at the staging
       registers' inputs from the ports (make_signoff_10).
   * - 10
     - Doubling the tile's M6 straps over the trees took about 27% of the
       M6 signal tracks left after the reserved third, where M6 is short,
       for a tile drop of only 0.1 to 0.2%.
     - medium
     - Tile M6 pin straps at the stock 5.4 um pitch. The trees' hot spots
       were later cleared with one more M6 pair in the free tracks of each
       period over the trees' rows, between the reserved band and the next
       pin pair, one more M5 pair between every two, and the clock buffers
       there spread; the bands keep their tracks.
     - Global routing of the tile with the 13 bands kept, no overflow and
       the tightest area at 85% (tile_route_1). Sign-off's IR check of the
       tile passes at 0.254% after its M5 straps went to 2.7 um
       (tile_signoff_1), at 0.141% with the trees' straps, with the
       tile's routing clean (ir_hotspots_2, make_signoff_7), and at 0.163%
       with the spare cells (make_signoff_11). No congestion map of the
       trees was drawn.
   * - 11
     - Bypass chose by register number alone, so it replaced a correct
       operand from the port when ``vs_c`` named no register or another
       unit had written the register since the producer issued.
     - high
     - Port ``iss_fwd_en[2:0]``, one bit per source. With the bit clear the
       port operand is used and no hazard is reported.
     - Model test ``test_known_answer[fwd_en]``, the cluster vectors in
       ``tests/cases`` (``test_top_files_replay``), cluster runs
       ``+test=bypass`` (forwarding disabled per source) and
       ``+test=replay``, both passing in top_bench_1.
   * - 12
     - The drop along the tile's M6 straps was counted at neither level,
       since current enters an M6 strap only where an M7 strap crosses it.
       At 50 uA/um on a 1.3 ohm/um strap with same-rail M7 straps 20 um
       apart it is 3.3 mV (0.5%), so both levels at their limits make 2.9%
       at 1.0 times and 3.6% at 1.25 times.
     - medium
     - The tile's IR sources lie only at the M7 crossings, which the
       floorplan fixes at the same x in every copy, and the tile keeps its
       0.5%. The 5.184 um same-rail pitch makes the term 0.2 mV.
     - Sign-off's IR check of the tile with its sources only at the M7
       crossings, those of the M6 pairs over the trees included, 0.163% on
       VDD and 0.174% on VSS (make_signoff_11). ``make check-floorplan``
       (items ``tile.m7_crossings`` and ``tile.ir_sources``), seen to fail
       on sources at the wrong pitch (top_checks_1) and on the tree pairs'
       crossings left without a source (make_signoff_3), and passing in
       make_signoff_11.
   * - 13
     - A single sticky reset flag could not tell a reset before an APB
       transfer from one during it. Power-up set the flag, so the first
       STATUS read after reset would fail, or a 1-cycle reset during a
       transfer would be missed.
     - high
     - Two handshakes per cross-domain access. The first clears the flag,
       the second carries the request and returns the flag.
     - Cluster runs ``+test=apb`` (first STATUS read after reset,
       back-to-back handshakes), ``+test=core_reset`` (first STATUS read
       after the reset) and ``+test=reset_pulse``, passing in top_bench_1.
   * - 14
     - The STATUS bit CORE_RESET could never be read as 1, because every
       transfer during a core reset ended in an error.
     - medium
     - During a core reset a STATUS read is answered in the ``pclk`` domain
       with CORE_RESET set, the sticky flags zero and no error. Transfers
       that need the core domain still end in an error.
     - Cluster run ``+test=core_reset`` (held in reset, with reads and
       writes of every register), passing in top_bench_1.

Release 1.1: spare cells
------------------------

The spare-cell plan of release 1.1 went through a third review, against the
released scripts and sign-off, which gave faults 15 to 19. Each was fixed
in the plan before the cells went in.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Spare flops and a spare clock gate with their clock pins tied leave
       setup endpoints without a clock. The export stage's check of
       unconstrained endpoints stops the tile's placement, sign-off's
       ``constrained`` fails, and a later change would need a new clock
       wire, unbalanced, where hold keeps 5 to 9 ps.
     - high
     - The spare flop's and clock gate's clock pins are sinks of the
       level's ``clk`` tree, balanced with the others. Their data, scan and
       enable pins are tied, and the clock power that they add is
       reported.
     - The placed tile's export check with no unconstrained endpoint and
       sign-off's early ``constrained`` on it (spares_1); ``constrained``
       and the whole sign-off at both levels (make_signoff_10); the clock
       pins traced to ``clk`` by ``check-floorplan``.
   * - 16
     - The scan swap and stitch take every flop. A spare flop with a tied
       clock stops the stitch, and a clocked one is stitched into a chain,
       its scan input off its tie. The floorplan and scan check and the
       chain trace then fail on a flop "on no chain".
     - high
     - The spares are inserted after the stitch and named ``spare_*``,
       outside every unit's hierarchy. The scan scripts, the floorplan and
       scan check and the chain trace skip that pattern and count the
       spares apart.
     - Scan shift through every chain of both final netlists
       (``vmul_tile-scan-sim``, ``vmul_top-scan-sim``) and
       ``check-floorplan`` with its spare items (make_signoff_10).
   * - 17
     - The clock gate asked for is barred by ``ICG*`` in both levels'
       don't-use lists, and the four-state reset check probes every clock
       gate's output.
     - medium
     - The spare script places ``ICGx1`` itself, since the list binds only
       the optimizer. The four-state check of each level probes the
       spare clock gates and flops and finds them known after reset,
       because their inputs are tied and their clocks run.
     - ``vmul_tile-xcheck`` on the synthesized and final tile netlists
       (make_signoff_10), and ``vmul_top-xcheck`` on the synthesized,
       placed and final top (xcheck_3); ``vmul_tile-xcheck-spare-fault``
       and ``vmul_top-xcheck-spare-fault``, whose final netlists have one
       spare gate's enable and one spare flop's data left open, fail on
       both cells (xcheck_2, xcheck_3).
   * - 18
     - At the top the scoreboard sits in an exclusive fence in the middle
       of the spine, where the power-virus drop also peaks, so "denser
       over control" and "away from hot spots" meet there. The fence is
       sized for its own members, and the drop maps exist only after
       sign-off.
     - medium
     - Control registers and the hot-spot units' trees are found by query
       from the placed netlist, never from maps or typed coordinates.
       Where control density and distance from the hot spots meet, the
       distance wins. A cluster in the fence joins its group, and the
       fence grows by the clusters' area.
     - The top's placement with its cluster in the fence (``top.middle``
       in ``check-floorplan``), and sign-off's ``ir`` at both levels with
       the hot spots named again (make_signoff_10).
   * - 19
     - A count of "1 to 2% of placed cells" sizes logic to a quota, and at
       2% the tile's utilization item (52% +-2, 53.2% placed) would fail.
       A separate spare-cell checker with its own fault test would be a
       home-made checker beside sign-off.
     - medium
     - The count follows from the fix that a cluster serves, times the
       clusters that the lattice gives. The utilization item keeps its
       aim on the functional cells and reports the total with spares
       beside it. The spare checks are items of the floorplan and scan
       check, and later changes are judged by sign-off's ``frozen``.
     - ``check-floorplan`` (``tile.utilization``, ``tile.spares``,
       ``tile.spare_nets`` and the top's), and ``check-floorplan-fault``,
       which connects a spare cell in a copy of the final tile and must
       see the check fail (make_signoff_10).
   * - 20
     - A ``[frozen]`` table that keeps ``base_layers``, ``placement``,
       ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``
       and names the rewired cells in ``except`` fails, because a rewire
       in metal changes none of these, so every ``except`` name matches no
       change. Without ``netlist`` a change passes with no ``except`` at
       all (metal_trial_1).
     - high
     - The changed top's table keeps ``netlist`` too and leaves out only
       ``logic``, which a change of function cannot meet. ``except`` names
       the fifteen rewired cells (eleven spares, ``_10911_``, APB read data
       bits 8 and 9, ``return_data[16]``) as the failure printed them.
     - ``signoff run --only frozen`` on the changed top, first failing on
       the fifteen cells and then passing with them listed (eco_1), and
       the whole sign-off under the release bars (make_signoff_14).
   * - 21
     - After a short core reset in the four-state run, ``reset_flag`` and
       the handshake registers without reset are unknown until
       ``presetn`` has cleared the request (xcheck_3), so the new
       register's next state is unknown and holds itself unknown, and the
       probe script, which takes every ``spare_*`` flop, fails the changed
       top.
     - high
     - The new register inherits ``reset_flag``'s unknown state. The usual
       run leaves it out with that reason, and a second run that holds
       ``rst_n`` until the first request has crossed probes both.
     - ``make vmul_top-eco-xcheck`` on the changed top's final netlist,
       both runs, and its fault run with the hold cut short (xcheck_4).
   * - 22
     - Splicing the spare flop into a chain fails the chain trace (a spare
       on a chain, order and length against the chain record that only
       the placement flow writes) and the floorplan and scan check. The
       flop has only QN, and the top's chains cross clock leaves through
       lock-up latches, of which there is no spare, with 10.9 ps of hold
       at FF.
     - high
     - The flop is spliced between ``return_data[15]`` and
       ``return_data[16]``, both on its own leaf and away from every
       lock-up latch. The change writes the 1.2 chain record, and both
       chain checks accept exactly the spare flop that the edit list
       names. The logic is written for the inverted output, and the hold
       of both SI pins at FF in ``shift`` is reported: 27.5 and 31.0 ps.
     - ``make vmul_top-eco-scan-sim`` and ``check-floorplan-eco`` on the
       changed top, each with its fault target (eco_scan_1), the slack
       report of the change stage (eco_1) and shift hold at FF in
       sign-off (make_signoff_14).
   * - 23
     - The revision is a constant of ``vmul_pkg.sv``, the tile's first
       source file, so patching it changes the tile's RTL, and ``levels``
       needs the tile's run on the same RTL. The top's testbench builds
       its expected ID from the same constant, so it cannot catch a wrong
       revision.
     - medium
     - The 1.2 ID value is written in the patch of ``vmul_apb_regs.sv``,
       every tile source stays byte-identical, and the patched testbench
       states 0x564D0206 itself.
     - ``levels`` in the changed top's sign-off (make_signoff_14), the
       patched testbench's ID reads and a mutant on the revision bits
       (eco_bench_1).

Changes made during implementation have not had such a review: the source
compare moved into cycle 0, a valid register for each lane, the override
registered in the tile, the outline of 105.84 by 70.2 um with the wider
cluster, the tile's M5 straps every 2.7 um, and the straps added over the
trees and the spine with the bump columns centred on the cluster
(ir_hotspots_2).

Mutant survivors
----------------

Sign-off's mutant check draws its mutants from the RTL and counts those that
no bench run catches. The bars are met at both levels, and each survivor
that remains is listed here with the reason that no test answers it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Why no sign-off run catches it
     - Covered by
   * - Tile: ``gate_force`` stuck at 0 (two mutants), ``stage_enable[0]``
       and ``stage_enable[1]`` stuck at 1, ``r2_valid`` stuck at 1 in
       ``stage_enable[2]``
     - A gate that opens too often, or an override that opens none, changes
       no port value, and sign-off's benches may not reach inside the
       design to see the gates.
     - ``make bench-gates-fault``, which catches each of them planted in a
       copy of the tile (top_bench_2)
   * - Cluster: ``err_count[22]`` stuck at 0 (``vmul_status_sync.sv``)
     - It shows only after 2^22 errored operations since a core reset,
       3.96 ms of ``clk``. At the 1.9 us a second of the workload run that
       is about 34 minutes of one RTL run, against 40 s for all runs.
     - The counter's low bits in cluster runs ``+test=apb`` and
       ``+test=random`` (top_bench_2)
   * - Cluster: the held ``apb_pslverr`` of a STATUS read during a core
       reset stuck at 0 (``vmul_apb_regs.sv`` line 130)
     - It differs only when a transfer starts while ``apb_pslverr`` is still
       high from an access that the master left before ``apb_pready``,
       which APB forbids and the interface gives no outcome for.
     - Cluster run ``+test=core_reset`` (STATUS reads while the core is in
       reset, top_bench_2)
