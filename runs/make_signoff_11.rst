make_signoff_11: release 1.1
============================

A fresh clone of commit 18c6358 with an empty build folder and an empty
HOME ran ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release``
in 41 minutes (16:56 to 17:37 by the machine's clock). It installed the
pinned Python packages, rebuilt both levels with their spare cells and
hand-off folders, ran the tile's whole sign-off and then the top's under
the release bars, held to the rows that make_signoff_10 wrote, and then
the project's own checks. Both levels signed off, every own check passed,
and make exited without an error.

It built the same layouts as make_signoff_10: both levels' final DEFs have
the same SHA-1 sums, and of the ten hand-off files of each level all but
the GDS have the same SHA-256 sums. The GDS files have the same size and
differ in 868 bytes (tile) and 1,554 bytes (top), which fits the write
dates that GDS keeps with each structure; this was not traced further.

The last lines of the tile's report::

    PASS  mutants      2 of 2 items passed, 436 s
            note: survivor 93 (control): rtl/vmul_tile.sv:108: gate_force stuck at 0
            note: survivor 96 (control): rtl/vmul_tile.sv:130: stage_enable[0] stuck at 1
            note: survivor 100 (control): rtl/vmul_tile.sv:131: stage_enable[1] stuck at 1
            note: survivor 106 (control): rtl/vmul_tile.sv:132: r2_valid stuck at 1 in 'r2_valid | gate_force', in the logic of stage_enable
            note: survivor 109 (control): rtl/vmul_tile.sv:110: the value after 'if (!reset_n) begin' stuck at 0, in the logic of gate_force
    PASS  ir           2 of 2 items passed, 463 s
            note: static, with ideal supplies: VDD at the 460 points of power.sources; VSS at the 460 points of power.sources
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_ops_per_cycle=1 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=6 synth_cells=24345 die_area_um2=7430 core_area_um2=7241 cell_area_um2=4005.5 wire_length_um=1.5218e+05 power_mw=21.012 period_ns=0.943 setup_slack_ns=0.021415 hold_slack_ns=0.008425 timed_endpoints=14422 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vmul_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

And of the top's::

    PASS  mutants      3 of 3 items passed, 601 s
            note: no mutant inside vmul_tile: hardened lane tile, whose mutants are drawn and caught by its own sign-off (signoff/vmul_tile.toml)
            note: survivor 30 (all): rtl/vmul_status_sync.sv:95: u_status_sync.err_count[22] stuck at 0 in 'err_count + 32'(err_event)', in the logic of u_status_sync.err_count (Yosys's $add, pin A, bit 22 of 32)
            note: survivor 103 (control): rtl/vmul_apb_regs.sv:130: the value after 'if (finish) begin' stuck at 0 in 'apb_prdata <= STATUS_IN_RESET;', in the logic of u_apb_regs.apb_pslverr
    PASS  drc          3 of 3 items passed, 1243 s
            note: the deck ran on 166 of the die's 828 windows; --seed draws others
            note: 325778 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9 synth_cells=8125 die_area_um2=79135 core_area_um2=9676.5 cell_area_um2=2518.5 wire_length_um=3.4218e+05 power_mw=188.3 period_ns=0.943 setup_slack_ns=0.039007 hold_slack_ns=0.010857 timed_endpoints=16697 exceptions=6 excepted_endpoints=296 max_delays_ns=10.943
    SIGNOFF PASS vmul_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

Every own check gave what make_signoff_10 gave (see that record's table)::

    scan-sim: vmul_tile PASS, 4 chains shifted
    scan-sim: vmul_top PASS, 37 chains shifted
    xcheck: vmul_tile PASS on 2 netlists
    xcheck: vmul_top PASS on 2 netlists
    func setup slow wns_ps 30.1 tns_ps 0.0
    func hold slow wns_ps 26.1 tns_ps 0.0
    func hold fast wns_ps 8.8 tns_ps 0.0
    func hold_buffers 2446
    ir_sum: VDD top 0.86% (at rebuffer6766), tile 0.20% (at clkbuf_leaf_3__03580_), sum 1.07% against 3.0%: PASS
    ir_sum: VSS top 1.10% (at g_lane\[3\].u_tile), tile 0.22% (at clkbuf_leaf_3__03580_), sum 1.31% against 3.0%: PASS
    check_floorplan: tile.utilization: pass, 52.7% functional of 7241 um2 of rows, aim 52% +-2; 53.2% with 240 spare cells in 15 clusters
    28 passed, 0 failed
    spare-fault: PASS, the check failed (exit 1) and named spare_0_bufx2_0/Y and spare_0_bufx4f_0/A
    2 passed, 0 failed

The flat timing lines are ``func``'s; ``shift`` gave the same hold. The
last ``2 passed`` is the threshold mix. The reset check's spare-cell fault
(xcheck_2) was run on make_signoff_9's tile, whose final DEF has the same
SHA-1 sum as this run's.
