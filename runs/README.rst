Runs
====

Each run that decided something has a record beside this file. Timing is
at SS with 5% derates and 28 ps of setup uncertainty, with ideal clocks
before the clock tree. Area is the cell area of the level, with the tiles'
outlines counted at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `top_place_1 <top_place_1.rst>`_
     - top placed
     - -324.0
     - -8083.6
     - not run
     - not run
     - not run
     - 52469.6
   * - `top_place_2 <top_place_1.rst>`_
     - top placed
     - 42.2
     - 0.0
     - not run
     - not run
     - not run
     - 52449.3
   * - `top_ir_1 <top_ir_1.rst>`_
     - IR estimate on top_place_2
     - 42.2
     - 0.0
     - not run
     - not run
     - not run
     - 52449.3
   * - `top_place_3 <top_place_3.rst>`_
     - top placed
     - 7.9
     - 0.0
     - not run
     - not run
     - not run
     - 52475.5
   * - `top_ir_2 <top_place_3.rst>`_
     - IR estimate on top_place_3
     - 7.9
     - 0.0
     - not run
     - not run
     - not run
     - 52475.5
   * - `top_checks_1 <top_checks_1.rst>`_
     - own checks on bad inputs
     -
     -
     -
     -
     -
     -
   * - `tile_place_1 <tile_place_1.rst>`_
     - tile placed
     - 33.8
     - 0.0
     - not run
     - not run
     - not run
     - 3637.9
   * - `tile_place_2 <tile_place_1.rst>`_
     - tile placed
     - 19.6
     - 0.0
     - not run
     - not run
     - not run
     - 3644.1
   * - `tile_equiv_1 <tile_equiv_1.rst>`_
     - tile placed, equivalence without answer
     -
     -
     - not run
     - not run
     - not run
     -
   * - `tile_place_3 <tile_place_3.rst>`_
     - tile placed
     - 17.7
     - 0.0
     - not run
     - not run
     - not run
     - 3788.0
   * - `tile_place_4 <tile_place_3.rst>`_
     - tile placed
     - 21.6
     - 0.0
     - not run
     - not run
     - not run
     - 3789.0
   * - `tile_place_5 <tile_place_5.rst>`_
     - tile placed, trees kept
     - 23.9
     - 0.0
     - not run
     - not run
     - not run
     - 4533.8
   * - `tile_checks_1 <tile_checks_1.rst>`_
     - own checks on bad inputs
     -
     -
     -
     -
     -
     -
   * - `scan_sim_1 <scan_sim_1.rst>`_
     - scan shift of tile_place_4 and top_place_3
     -
     -
     -
     -
     -
     -
   * - `xcheck_1 <xcheck_1.rst>`_
     - reset check of tile_place_4 and top_place_3, tile placed FAIL
     -
     -
     -
     -
     -
     -
   * - `tile_place_6 <tile_place_6.rst>`_
     - tile placed, budgets from the top
     - 9.9
     - 0.0
     - not run
     - not run
     - not run
     - 3794.3
   * - `tile_place_7 <tile_place_7.rst>`_
     - tile placed, 105.84 x 70.2 um
     - 24.2
     - 0.0
     - not run
     - not run
     - not run
     - 3792.0
   * - `tile_place_8 <tile_place_8.rst>`_
     - tile placed, scan outputs gated
     - -34.8
     - -1075.2
     - not run
     - not run
     - not run
     - 3789.0
   * - `tile_place_9 <tile_place_8.rst>`_
     - tile placed, scan budgets a tenth outside shift
     - -3.7
     - -4.8
     - not run
     - not run
     - not run
     - 3790.2
   * - `tile_place_10 <tile_place_8.rst>`_
     - tile placed, in_valid and cg_force at 600 ps
     - 25.7
     - 0.0
     - not run
     - not run
     - not run
     - 3804.9
   * - `tile_cts_1 <tile_cts_1.rst>`_
     - tile clock tree, scratch
     - -18.4
     - -44.2
     - 12.6 (SS)
     - not run
     - not run
     - not measured
   * - `tile_place_11 <tile_place_11.rst>`_
     - tile placed, 105.84 x 70.2 um at RTL freeze
     - 23.2
     - 0.0
     - not run
     - not run
     - not run
     - 3787.2
   * - `tile_route_1 <tile_route_1.rst>`_
     - tile routed and finished, views written
     - 22.0
     - 0.0
     - 6.4 (SS and FF)
     - 0
     - 0
     - 4001.2
   * - `scan_sim_2 <scan_sim_2.rst>`_
     - scan shift and reset check of tile_route_1
     -
     -
     -
     -
     -
     -
   * - `tile_signoff_1 <tile_signoff_1.rst>`_
     - tile sign-off FAIL (ir, electrical, record)
     - 22.0
     - 0.0
     - 5.7 (SS), 6.3 (FF)
     - 0
     - 0
     - 4001.2
   * - `tile_ir_2 <tile_signoff_1.rst>`_
     - ir and electrical PASS after M5 at 2.7 um and buffered scan outputs
     - 16.6
     - 0.0
     - 6.1
     - 0
     - 0
     - 3990.6
   * - `top_route_1 <top_route_1.rst>`_
     - top routed over the tile's first routed views
     - 25.4
     - 0.0
     - 0.3 (SS and FF)
     - 214 over the adjusted capacity
     - 8
     - 62092.2
   * - `top_signoff_1 <top_signoff_1.rst>`_
     - top sign-off FAIL on top_route_1 (bench, crossings, routing, constrained, levels)
     - 24.9
     - 0.0
     - 2.1 (FF)
     - not run
     - 78 router, 0 deck
     - 62092.2
   * - `top_route_2 <top_route_2.rst>`_
     - top routed over its own tile abstract, repaired on extracted wires
     - 7.6
     - 0.0
     - 5.6 (SS and FF)
     - 99 over the adjusted capacity
     - 0
     - 62100.7
   * - `top_ir_3 <top_ir_3.rst>`_
     - IR of both levels at 1.25 times power, VDD 1.47%, VSS 1.53%
     -
     -
     -
     -
     -
     -
   * - `tile_signoff_2 <tile_signoff_2.rst>`_
     - tile sign-off PASS (third whole run; the second failed only its record)
     - 20.2
     - 0.0
     - 8.8 (SS), 7.2 (FF)
     - 0
     - 0
     - 3990.6
   * - `acc_entries_1 <acc_entries_1.rst>`_
     - both levels synthesized; ACC_ENTRIES set to 6
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3378 (tile cells)
   * - `top_bench_1 <top_bench_1.rst>`_
     - cluster bench, coverage and mutants PASS under sign-off
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - `vt_share_1 <vt_share_1.rst>`_
     - threshold mix of both final layouts, SLVT 9.5% tile, 10.1% top
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - `floorplan_check_1 <floorplan_check_1.rst>`_
     - floorplan and scan check on the frozen outline, 23 of 24 (top utilization read on a filled layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - `top_signoff_2 <top_signoff_2.rst>`_
     - top sign-off FAIL on top_route_2 (mutants, crossings, routing, electrical, constrained, record)
     - 10.8
     - 0.0
     - 6.5 (FF)
     - 99 over the adjusted capacity
     - 2976 router, 0 deck
     - 62100.7
   * - `top_signoff_3 <top_signoff_3.rst>`_
     - top sign-off FAIL on top_route_3 (routing, constrained, record), IR sum 1.55% VDD, 1.54% VSS
     - 1.3
     - 0.0
     - 5.1 (FF)
     - 116 over the adjusted capacity
     - 2976 router, 0 deck
     - 62344.3
   * - `handoff_1 <handoff_1.rst>`_
     - tile rebuilt and written to its hand-off folder, check failed on three bad inputs; the top's part a dry run only
     - 16.6
     - 0.0
     - 6.1
     - 0
     - 0 router
     - 3990.6
   * - `top_clock_1 <top_clock_1.rst>`_
     - top routed and finished, staging registers one tree level ahead and chains along the tree, 4,632 hold buffers against 7,407
     - 10.3
     - 0.0
     - 30.1 (SS), 8.7 (FF)
     - 223 over the adjusted capacity
     - 0 router
     - 62145.2
   * - `tile_pins_1 <tile_pins_1.rst>`_
     - tile with 0.3 um pins and its pin row blocked one M5 track at a time, views with arcs to the scan outputs
     - 15.5
     - 0.0
     - 7.3
     - 0
     - 0 router
     - 3990.7
   * - `tile_signoff_3 <tile_signoff_3.rst>`_
     - tile SIGNOFF PASS on tile_pins_1, row recorded
     - 14.2
     - 0.0
     - 7.2 (FF)
     - 0
     - 0 router, 0 deck
     - 3990.7
   * - `top_route_4 <top_route_4.rst>`_
     - top over the deep-pinned tile: no M5 markers at the pins, no unconstrained endpoint; flat hold -1.7 ps at FF
     - 5.1
     - 0.0
     - 5.2 (FF)
     - not read
     - 0 router
     - 62114.2
   * - `top_bench_2 <top_bench_2.rst>`_
     - benches judge every clock gate in make bench-gates; cluster survivor at line 205 caught, two listed; function checks PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - `top_route_5 <top_route_5.rst>`_
     - top with the clock plan over the deep-pinned tile, tile clock buffer left out: 3,552 hold buffers, flat timing met
     - 25.5
     - 0.0
     - 5.1
     - not read
     - 0 router
     - 62021.2
   * - `ir_hotspots_1 <ir_hotspots_1.rst>`_
     - tile hot spots named and cleared on the tile before its deep pins (settings not yet taken into the cluster), sign-off PASS, drop 0.148% VDD, 0.157% VSS
     - 15.4
     - 0.0
     - 12.1 (SS), 7.9 (FF)
     - 3 over the adjusted capacity
     - 0
     - 3999.8
   * - `make_signoff_1 <make_signoff_1.rst>`_
     - make signoff from a clean checkout of d3c5dc8: tile SIGNOFF PASS (and under --release), top FAIL on drc (4 V4 spacing markers at tile pins) and levels; own checks pass, IR sum 0.92% per rail
     - 14.2 tile, 25.3 top
     - 0.0
     - 7.2 tile, 5.9 top (FF)
     - not read
     - 0 router, 4 deck at the top
     - 3990.7 tile, 62021.2 top
   * - `top_signoff_4 <top_signoff_4.rst>`_
     - the tile's cuts in its abstract: top 28 checks passed, drc clean, levels failed on the order of the runs and passed alone; tile SIGNOFF PASS beside it; both rows recorded
     - 26.6 top, 14.2 tile
     - 0.0
     - 5.8 top, 7.2 tile (FF)
     - not read
     - 0 router, 0 deck
     - 62021.2 top, 3990.7 tile
   * - `make_signoff_2 <make_signoff_2.rst>`_
     - make signoff from a clean checkout of 0aa0b17: SIGNOFF PASS at both levels, own checks pass; the top's drop now counts the tiles' power (0.97% at 1.0x), IR sum 1.46% VDD, 1.53% VSS at 1.25x
     - 14.2 tile, 26.6 top
     - 0.0
     - 7.2 tile, 5.8 top (FF)
     - not read
     - 0 router, 0 deck
     - 3990.7 tile, 62021.2 top
   * - `ir_hotspots_2 <ir_hotspots_2.rst>`_
     - power-virus hot spots of both levels named and cleared: tile trees strapped, clock buffers padded, density 0.60; top M7 at the tiles' pitch, density 0.45, bump columns centred; maps before and after
     - 10.9 tile, 52.0 top
     - 0.0
     - 6.7 tile, 3.9 top (FF)
     - 1 tile, 107 top (tracks, global route)
     - 0 router, 0 deck
     - 4014.9 tile, 2531.7 top cells
   * - `make_signoff_3 <make_signoff_3.rst>`_
     - make signoff from a clean checkout of 8b6e407: SIGNOFF PASS at both levels with rows recorded, tile also under --release; check-floorplan failed on the tile's feed points (fixed in 4f5de7f)
     - 10.9 tile, 52.0 top
     - 0.0
     - 6.7 tile, 3.9 top (FF)
     - 1 tile, 107 top (tracks, global route)
     - 0 router, 0 deck
     - 4014.9 tile, 2531.7 top cells
   * - `make_signoff_4 <make_signoff_4.rst>`_
     - release 1.0: make signoff --release from a clean checkout of bd8a90d, SIGNOFF PASS at both levels, own checks pass, IR sum 1.03% VDD, 1.25% VSS at 1.25x
     - 10.9 tile, 52.0 top
     - 0.0
     - 6.7 tile, 3.9 top (FF)
     - 1 tile, 107 top (tracks, global route)
     - 0 router, 0 deck
     - 4014.9 tile, 2531.7 top cells
   * - `timing_balance_1 <timing_balance_1.rst>`_
     - setup and hold balanced on the port paths after the routed repair (tile R1, top staging and APB registers), spare top padding taken out; sign-off slack on the layout of 3f4d380
     - 17.5 tile, 39.5 top
     - 0.0
     - 7.9 tile, 9.0 top (FF)
     - not read
     - not run
     - 4015.7 tile, 2473.5 top cells
   * - `make_signoff_5 <make_signoff_5.rst>`_
     - make signoff --record from a clean checkout of fb345a1: tile SIGNOFF PASS; top failed crossings on the scan order (mended in 02c77c9), then drc on one M2.S.6 marker inside a tile's pin row (mended in ddd10c6), then only on that marker's stale pending row, with the deck clean; rows of both written
     - 17.5 tile, 36.8 top
     - 0.0
     - 7.9 tile, 8.8 top (FF)
     - not read
     - 0 router, 0 deck
     - 4015.7 tile, 2479.0 top cells
   * - `power_typical_1 <power_typical_1.rst>`_
     - sign-off's power check at the benches' random runs on the current layouts: tile 8.90 mW, cluster 77.0 mW (estimate, tiles at the tile's figure)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 4015.7 tile, 2479.0 top cells
   * - `make_signoff_6 <make_signoff_6.rst>`_
     - make signoff --record from a clean checkout of e1504ef: SIGNOFF PASS at both levels, every own check passes, rows unchanged; the layouts of make_signoff_5's last top run; hot-spot and IR maps redrawn
     - 17.5 tile, 36.8 top
     - 0.0
     - 7.9 tile, 8.7 top (FF)
     - 1 tile, 77 top (tracks, global route)
     - 0 router, 0 deck
     - 4015.7 tile, 2479.0 top cells
   * - `make_signoff_7 <make_signoff_7.rst>`_
     - release 1.0: make signoff --release from a clean checkout of bcc963d, SIGNOFF PASS at both levels against make_signoff_6's rows, own checks pass, IR sum 1.04% VDD, 1.26% VSS at 1.25x
     - 17.5 tile, 36.8 top
     - 0.0
     - 7.9 tile, 8.7 top (FF)
     - 1 tile, 77 top (tracks, global route)
     - 0 router, 0 deck
     - 4015.7 tile, 2479.0 top cells
   * - `spares_1 <spares_1.rst>`_
     - spare cells tried on both levels over release 1.0's build: placed tile through structure, equiv, constrained and gatesim (pass, no allow entry); tile SIGNOFF PASS; top hold at SS and FF and flat setup under release 1.0
     - 19.0 tile, 49.1 top
     - 0.0
     - 8.4 tile, 8.1 top (FF)
     - not read
     - not read
     - 26,475 tile cells placed
   * - `spares_2 <spares_2.rst>`_
     - the top's setup with the spare cells (4633b63 read 23.9 ps in layout): four trials of the setup repair's margin and the balance's ends and aims, trial D taken (7667c14); release 1.0 built again for the before figures
     - 39.4 top (trial D, sign-off slack)
     - 0.0
     - 10.9 top (FF)
     - not read
     - not run
     - 20,040 top cells (trial D)
   * - `make_signoff_8 <make_signoff_8.rst>`_
     - the first release 1.1 candidate's record run: make signoff --record from a clean checkout of 7667c14 with an empty HOME, SIGNOFF PASS at both levels with the spare cells, own checks pass, rows written; hot-spot and IR maps and layout pictures redrawn
     - 21.4 tile, 39.4 top
     - 0.0
     - 8.4 tile, 10.9 top (FF)
     - 3 tile, 112 top (tracks, global route)
     - 0 router, 0 deck
     - 4005.5 tile, 2628.3 top cells
   * - `no_loss_1_1 <no_loss_1_1.rst>`_
     - release 1.1 (make_signoff_10) against release 1.0 (make_signoff_7): no timing figure fell; overflow, the tile's peak drop and the top's power rose
     - 21.4 tile, 39.0 top
     - 0.0
     - 8.4 tile, 10.9 top (FF)
     - 3 tile, 112 top (tracks, global route)
     - 0 router, 0 deck
     - 4005.5 tile, 2518.5 top cells
   * - `make_signoff_9 <make_signoff_9.rst>`_
     - first release 1.1 candidate, not released (spares_3): make signoff --release from a clean checkout of f2f7585 with an empty HOME, SIGNOFF PASS at both levels against make_signoff_8's rows (record 17 and 18 items), the same layouts, own checks pass, IR sum 1.09% VDD, 1.32% VSS at 1.25x
     - 21.4 tile, 39.4 top
     - 0.0
     - 8.4 tile, 10.9 top (FF)
     - 3 tile, 112 top (tracks, global route)
     - 0 router, 0 deck
     - 4005.5 tile, 2628.3 top cells
   * - `xcheck_2 <xcheck_2.rst>`_
     - the tile's reset check on its final netlist with one spare clock gate's enable and one spare flop's data left open: FAIL on both, as it must
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `spares_3 <spares_3.rst>`_
     - the top's balance may spend 0.5 ps of worst setup on taking out the 1,328 hold buffers with 8 ps to spare, which a bound of 0.1 ps kept in: the top's own power 21.07 to 20.20 mW, 18,712 cells; taken into the flow (6ffaab3)
     - 39.0 top (sign-off slack)
     - 0.0
     - 10.9 top (FF)
     - not read
     - not run
     - 18,712 top cells
   * - `make_signoff_10 <make_signoff_10.rst>`_
     - release 1.1's record run: make signoff --record from a clean checkout of 6ffaab3 with an empty HOME, SIGNOFF PASS at both levels with the spare cells and the top's spare hold buffers taken out, own checks pass, rows written; maps and layout pictures redrawn
     - 21.4 tile, 39.0 top
     - 0.0
     - 8.4 tile, 10.9 top (FF)
     - 3 tile, 112 top (tracks, global route)
     - 0 router, 0 deck
     - 4005.5 tile, 2518.5 top cells
   * - `make_signoff_11 <make_signoff_11.rst>`_
     - release 1.1: make signoff --release from a clean checkout of 18c6358 with an empty HOME, SIGNOFF PASS at both levels against make_signoff_10's rows (record 17 and 18 items), the same layouts, own checks pass, IR sum 1.07% VDD, 1.31% VSS at 1.25x
     - 21.4 tile, 39.0 top
     - 0.0
     - 8.4 tile, 10.9 top (FF)
     - 3 tile, 112 top (tracks, global route)
     - 0 router, 0 deck
     - 4005.5 tile, 2518.5 top cells
   * - `xcheck_3 <xcheck_3.rst>`_
     - the top's reset check probes its 37 clock gates (12 spare), 12 spare flops and 39 control register bits and runs on the final netlist too: PASS on the synthesized, placed and final top; FAIL with one spare clock gate's enable and one spare flop's data left open, as it must
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `metal_trial_1 <metal_trial_1.rst>`_
     - a metal-only change on the released tile: two spare inverters of cluster 3 before r3_ctrl[10]'s data pin, 4 nets routed again, no cell moved; whole sign-off under the release bars with ``[frozen]`` against the released DEF: SIGNOFF PASS, 29 checks
     - 21.4
     - 0.0
     - 8.4 (FF)
     - not run
     - 0 router, 0 deck
     - 4005.5
   * - `tile_drop_1 <tile_drop_1.rst>`_
     - cause of the tile's peak drop rise with the spare cells: the R1 stage's leaf clock buffers in the pin row went from seven BUFx10 to six BUFx12f, 18 to 20% more current each, with the row's power unchanged
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `metal_trial_2 <metal_trial_2.rst>`_
     - a metal-only change on the released top: two spare inverters of cluster 5 before u_scoreboard.meta_vd[4][0]'s data pin, 4 nets routed again, no cell moved; whole sign-off under the release bars with ``[frozen]`` against the released DEF: SIGNOFF PASS, 31 checks
     - 39.0
     - 0.0
     - 10.9 (FF)
     - not run
     - 0 router, 0 deck
     - 2518.5 top cells
   * - `make_signoff_12 <make_signoff_12.rst>`_
     - make signoff --release from a clean checkout of dc38bf6 (after release 1.1) with an empty HOME: the same layouts as make_signoff_11, SIGNOFF PASS at both levels, own checks pass, the top's reset check with its new probes included
     - 21.4 tile, 39.0 top
     - 0.0
     - 8.4 tile, 10.9 top (FF)
     - not read
     - 0 router, 0 deck
     - 4005.5 tile, 2518.5 top cells
   * - `eco_1 <eco_1.rst>`_
     - release 1.2 in metal on the released top: eleven spare cells of cluster 0 for STATUS RESET_SEEN and the ID revision, the flop spliced into chain 0, 24 nets routed again, no cell moved; frozen, equivalence with the patched RTL and every layout check pass; the bench then failed on release 1.1's testbench, as it must
     - 39.0
     - 0.0
     - 10.9 (FF)
     - 112, 1.1's (incremental route)
     - 0 router, 0 deck
     - 2518.5 top cells
   * - `eco_scan_1 <eco_scan_1.rst>`_
     - chain trace, scan shift and floorplan and scan check of release 1.2's changed top, accepting only the spare flop that the edit list splices: chain 0 717 flops and inverting, all 37 chains shift, 29 floorplan items pass; in both fault targets the checks fail and name the planted spares; the release 1.1 checks pass as before
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `xcheck_4 <xcheck_4.rst>`_
     - the top's reset check on release 1.2's changed final top and the patched RTL's synthesized top: PASS in the usual runs, with reset_flag and the taken spare flop left out, and in the held runs that probe both after the first request has crossed; FAIL with those probes after the usual short reset, as it must; release 1.1's reset targets unchanged
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `eco_bench_1 <eco_bench_1.rst>`_
     - release 1.2's testbench and model on copies patched from eco/: bench, coverage and mutants of the changed top PASS (494 of 494 lines, 163 of 163 branches, 29 of 30 and 19 of 20 mutants, release 1.1's two survivors), both new-logic mutants drawn caught, five faulty sources caught, release 1.1's RTL among them
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - `make_signoff_13 <make_signoff_13.rst>`_
     - make signoff --record from a clean checkout of b6fdc56: release 1.1's layouts rebuilt unchanged, release 1.2's changed top built, SIGNOFF PASS for the tile and the changed top, every own check passes; the rows of runs/signoff.csv written
     - 21.4 tile, 39.0 top
     - 0.0
     - 8.4 tile, 10.9 top (FF)
     - 3 tile, 112 top
     - 0 router, 0 deck
     - 4005.5 tile, 2518.5 top cells
   * - `make_signoff_14 <make_signoff_14.rst>`_
     - make signoff --release from a clean checkout of bbb6755 (release 1.2) with an empty HOME: SIGNOFF PASS for the tile (28 checks) and the changed top (31, frozen against 1.1 included), every own check passes, release 1.1's layouts rebuilt unchanged
     - 21.4 tile, 39.0 top
     - 0.0
     - 8.4 tile, 10.9 top (FF)
     - 3 tile, 112 top
     - 0 router, 0 deck
     - 4005.5 tile, 2518.5 top cells
   * - `release_1_2 <release_1_2.rst>`_
     - release 1.2 against 1.1 in each mode and corner, with drop, power, frozen's counts and the spare cells of every cluster; four top figures lower, each with its path; release 1.1's own configuration passes but for record
     - 39.0
     - 0.0
     - 10.9 (FF)
     - 112
     - 0 router, 0 deck
     - 2518.5 top cells
   * - `flat_check_1 <flat_check_1.rst>`_
     - flat timing made to fail on a worst slack below zero or a failing staging-to-tile path; its fault copy of the top's constraints passed the old script and fails the new one in both modes with 15 figures named
     - 30.1 (flat, func)
     - 0.0
     - 26.1 SS, 8.8 FF (flat)
     - not run
     - not run
     - not measured
   * - `make_signoff_15 <make_signoff_15.rst>`_
     - make signoff --release from a clean checkout of 946568b with an empty HOME: the same layouts as release 1.2, SIGNOFF PASS for the tile (28 checks) and the changed top (31), every own check passes, flat timing and its fault included
     - 21.4 tile, 39.0 top
     - 0.0
     - 8.4 tile, 10.9 top (FF)
     - 3 tile, 112 top
     - 0 router, 0 deck
     - 4005.5 tile, 2518.5 top cells
