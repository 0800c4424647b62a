make_signoff_5: the balanced layouts; the tile signed off, the top clean but for a stale pending row
====================================================================================================

A fresh clone of commit fb345a1 with an empty build folder and an empty
HOME ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
(00:03 to 01:27). This is the layout of timing_balance_1: the hot-spot
layouts of make_signoff_4 with the port paths balanced after the routed
repair, and at the top the spare hold buffers taken out. The flow gave
exactly the layouts of the worktree in which timing_balance_1 was judged
(the same SHA-1 sums of both ``6_final.odb``).

The tile signed off, and its row was written to ``runs/signoff.csv``::

    figures: bench_lane_ops_per_cycle=1 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=6 synth_cells=24345 die_area_um2=7430 core_area_um2=7241 cell_area_um2=4015.7 wire_length_um=1.5266e+05 power_mw=21.02 period_ns=0.943 setup_slack_ns=0.017528 hold_slack_ns=0.007947 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top failed one check::

    FAIL  crossings    6 of 7 items passed, 99 s
            fail synchroniser/u_apb_regs.request: u_apb_regs.request to u_status_sync.u_request_sync.stage1: stage 1 of 2 (u_status_sync.u_request_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_clk_0_8, u_status_sync.u_request_sync.stage2
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8117 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2473.5 wire_length_um=3.3793e+05 power_mw=188.15 period_ns=0.943 setup_slack_ns=0.03952 hold_slack_ns=0.008967 timed_endpoints=16727 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF FAIL vmul_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of the top passed, and so did every own check (scan
shift through 4 and 37 chains, the four-state reset check, flat timing
with setup 22.2 ps and hold 23.7 ps at SS and 8.0 ps at FF and 2,271 hold
buffers, the IR sum at 1.03% VDD and 1.26% VSS, the floorplan check 24 of
24, the threshold mix).

Cause and fix
-------------

The top's scan order (``flow/top/scan_order.tcl``) visits the leaves of
the clock tree one after another and puts a lock-up latch where the next
leaf is reached later. It kept a synchronizer's first stage off the end of
the chain, but not off the end of a leaf: in the new top layout
``u_request_sync.stage1`` and ``stage2`` sit on different leaves, the first
stage ended its leaf, and the latch after it became a second load of the
first stage. Commit 02c77c9 keeps every first stage off the end of every
leaf (the last other flop of the leaf moves to its end), which also covers
the chain's end.

Because the order is set at the clock tree stage, the top's layout after it
is new: the balance's first round mended 59 ends, and its second round
took out 1,673 hold buffers but left the least hold at FF at 9.5 ps in the
layout's own timing against 10.5 ps after the first round, so its guard
took the round back whole. The top keeps 3,935 hold buffers.

The top again
-------------

In the same checkout, at commit 02c77c9, ``make all THREADS=12`` rebuilt
the top (the tile's database and views were unchanged), and ``signoff run
signoff/vmul_top.toml -j 12 --record`` judged it with the tile's whole run
of make_signoff_5 beside it and wrote the top's row (01:58 to 02:43).
Crossings passed; one DRC marker failed the top::

    PASS  crossings    7 of 7 items passed, 108 s
    PASS  ir           2 of 2 items passed, 753 s
    FAIL  drc          3 of 4 items passed, 2421 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (283.17, 100.92) in vmul_top; stock blocks have none
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8117 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2610.3 wire_length_um=3.3983e+05 power_mw=189.11 period_ns=0.943 setup_slack_ns=0.037653 hold_slack_ns=0.008758 timed_endpoints=16727 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF FAIL vmul_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

The marker lies 1.55 um inside lane 2's tile, in its pin row: an M2 jog
of the top's own router, with its V2, stands 18 nm from a corner of the
tile's M2 (read from the GDS). The tile's abstract keeps the shapes within
2 um of its edge as drawn and closes the rest, so the top's router may
route M2 and M3 in that band between the tile's own shapes; the final
GDS holds 138 M2 and 329 M3 shapes of the top inside the tiles' outlines.
A trial that closed M1 to M3 over the whole tile in the abstract left no
top shape there, but the top then missed setup by 4.1 ps in the layout's
own timing with 206 balanced ends short of an aim, and was not kept.

The IR sum at 1.25 times power (``make ir-sum`` on these runs) read 1.06%
on VDD (top 0.89% at a leaf clock buffer of the spine, tile 0.18%) and
1.27% on VSS (top 1.10% at lane 3's supply pins, tile 0.17%), against 3%.

The top a third time
--------------------

Commit ddd10c6 keeps the top's M1 to M3 off the tiles without touching
the abstract: after detailed routing, ``flow/top/tile_clear.tcl`` closes
every tile's outline on those layers and routes again the nets that have
a wire there; the closures stay through the routed repair and the balance
and are then taken away. In the same checkout ``make all THREADS=12``
rebuilt the top (03:07 to 03:24)::

    tile_clear: 8 tiles closed on M1 to M3, 170 nets routed again, 0 left with a wire there
    balance: 1672 ends, 63 short of setup 40, hold 22 / 10.5 ps
    balance: mend worst after: 39.269 28.4103 10.5115
    balance: kept, 63 ends changed
    balance: 1367 ends with 8 ps to spare, 1647 hold buffers taken out
    balance: spare worst after: 39.2708 28.4103 10.5035
    balance: kept, 1647 hold buffers taken out; 1 ends short of an aim after routing

The final GDS holds no top shape on M1 to M3 inside a tile's outline (read
from the GDS). ``signoff run signoff/vmul_top.toml -j 12 --record`` then
judged it with the tile's whole run of make_signoff_5 beside it and wrote
the top's row::

    FAIL  drc          3 of 4 items passed, 2143 s
            fail pending/rule/M2.S.6: nothing fails under the pending row vmul_top:drc:rule/M2.S.6: remove the row
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8117 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2479 wire_length_um=3.3835e+05 power_mw=188.12 period_ns=0.943 setup_slack_ns=0.036794 hold_slack_ns=0.008711 timed_endpoints=16727 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF FAIL vmul_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing (``make flat-timing``) met setup by 22.2 ps at SS and hold by
23.7 ps at SS and 8.0 ps at FF, with 2,289 hold buffers. The IR sum at 1.25
times power (``make ir-sum``) read 1.04% on VDD and 1.26% on VSS, against 3%.

Every check of the top passed and the deck found no marker in its
windows; the drc check failed only on the pending row of the marker that
this commit mended, which sign-off asks to remove once nothing fails under
it. The row is removed from ``signoff/pending`` in the commit that records
this run, and the top has not been judged again since, so its verdict on
the current commit stays to be shown by a whole run.

The rows in ``runs/signoff.csv`` are the tile's of make_signoff_5 and the
top's of this third run. No release run has been made of these layouts.
