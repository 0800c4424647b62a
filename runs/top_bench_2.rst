top_bench_2: clock-gate checks, the cluster's survivors and shared bench declarations
=====================================================================================

The benches now judge every clock gate at every ``clk`` edge, the cluster's
``+test=core_reset`` run reads STATUS after a core reset with ``clk`` at 8 ns,
and the benches and the smoke tests share their port declarations. On commit
c09f5d5 both levels passed the function checks of sign-off::

  signoff run signoff/vmul_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff-fn-tile
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 13 s
  PASS  bench        11 of 11 items passed, 83 s
  PASS  coverage     3 of 3 items passed, 96 s
  PASS  mutants      2 of 2 items passed, 794 s

  signoff run signoff/vmul_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff-fn-top
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 12 s
  PASS  bench        14 of 14 items passed, 429 s
  PASS  coverage     3 of 3 items passed, 502 s
  PASS  mutants      3 of 3 items passed, 534 s
  figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9

Lock compared the two locked limits files beside this worktree and found
neither changed. Both benches keep 100% of lines and branches (229 and 64 in
the tile, 489 and 160 in the cluster). The cluster's ten runs took 14.9 s
of simulation together, the tile's eight 0.9 s. ``make model-test`` passed
(``45 passed``).

Clock gating
------------

The interface's clock-gating rule says that a pipeline register or an
accumulator entry is clocked only when its stage holds a valid operation or
the entry is written, and that ``CG_FORCE`` opens every gate. The tile bench
now counts, for each edge, the gates that must open: one for each of R1 to
R5 whose operation was accepted and not cancelled by a reset, one for an
entry write, and all 11 when the registered override is on. The cluster
bench requires all gates open under ``CG_FORCE``, none open once
``iss_valid`` has been low for 12 edges, and at least one at an issue. It
judges edges 12 cycles or more after a core reset, and a ``pclk`` cycle and
eight ``clk`` edges or more after a change of CTRL.

No port shows a gate that opens too often: the interface leaves
``out_res`` undefined in a cycle that follows no operation, and the
writeback bus is zero while idle. The gates are therefore counted by a
monitor bound into the kit's gate cell, which keeps its name in the RTL and
in the netlists. Bound from the benches, sign-off's design check refused
it::

  FAIL  design       13 of 14 items passed, 10 s
          fail bench/inside: 1 places where the bench reaches inside the design: tb/vmul_gate_monitor.svh:18 bind ICGx1_ASAP7_75t_R

The monitor is now ``tests/unit/gate_monitor.sv``, which only
``make bench-gates`` compiles, and the benches judge the gates only with
``+gate_check``. Sign-off's runs print ``clock gates not checked (no
+gate_check)`` and judge no edge, so sign-off's mutant check cannot count
what the gate check catches.

``make bench-gates THREADS=3`` builds each bench in Verilator with the
monitor and runs its sign-off runs with ``+gate_check``: ``18 passed, 0
failed``. The tile's eight runs judged 15,980 edges and the cluster's ten
39,321. ``make bench-gates-fault`` plants a fault in a copy of the RTL and
runs the level's bench on it. Each fault below changes no result, so only
the gate check fails::

  fault tile_stage0_open: caught by +test=workload, +test=modes, +test=dot, +test=bypass, +test=reset, +test=random +seed=1 +cg_force=toggle, +test=cases
  fault tile_override_lost: caught by +test=random +seed=1 +cg_force=toggle, +test=random +seed=2 +cg_force=1
  MISMATCH cycle 9: clock gates: 4 of 11 opened at the edge ending cycle 8, expected 11 (override 1)

.. list-table::
   :header-rows: 1

   * - Fault planted
     - Tile survivor it stands for
     - Runs that failed, data mismatches
   * - ``stage_enable[0]`` tied to 1
     - 96
     - 7 of 8, none
   * - ``stage_enable[1]`` tied to 1
     - 100
     - 7 of 8, none
   * - ``stage_enable[2]`` tied to 1
     - 106
     - 7 of 8, none
   * - ``gate_force`` loaded with 0
     - 93 and 109
     - the two runs with ``cg_force``, none
   * - ``rest_enable`` of ``vmul_reduce`` tied to 1
     - none (the cluster has no gate survivor)
     - all 10 runs, none

The one run that passes with an open stage gate keeps ``cg_force`` at 1,
where every gate is open anyway.

The project's simulator (see ``tools/README.rst``), in four states, ran
the same sources with the monitor and ``+gate_check`` by hand: all eight
tile runs and all ten cluster runs passed, judging 15,869 and 39,467 edges
(its random draws differ from Verilator's). It failed the tile's
``+test=random +seed=2 +cg_force=1`` on the copy with the lost override,
on the same edge as Verilator. No make target runs the benches in it yet.

Cluster survivors
-----------------

Before, sign-off's mutant check of the cluster on commit 356e701
(``signoff run signoff/vmul_top.toml --only mutants -j 3 --out
build/signoff-mutants-top``) left three survivors. Two remain.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Stimulus at the ports that reaches it
     - Outcome
   * - 107: ``raise_access`` inverted (``vmul_apb_regs.sv`` line 205), so
       the request fields take the pending transfer while the clear request
       is up
     - A STATUS read after a core reset with ``clk`` slower than a third of
       ``pclk``. The core domain then takes the clear request after the next
       ``pclk`` edge, sees ``request_access`` set, and leaves its reset flag
       set, so the read ends in ``apb_pslverr``. At 943 ps it takes the
       request within 2.9 ns, before the fields change.
     - Caught by ``+test=core_reset``, whose last phase runs ``clk`` at 8 ns
   * - 30: ``err_count[22]`` stuck at 0 (``vmul_status_sync.sv`` line 95)
     - 2^22 errored operations after a core reset, then an ERR_COUNT read:
       3.96 ms of ``clk``. The workload run simulates 1.9 us a second, so
       this would take one RTL run about 34 minutes, against 40 s for all
       runs, and far longer on the netlists.
     - Survives, listed in the review document
   * - 103: the held ``apb_pslverr`` of a STATUS read during a core reset
       stuck at 0 (``vmul_apb_regs.sv`` line 130)
     - None that keeps to APB. ``apb_pslverr`` is high at a setup edge only
       when the master left an access before ``apb_pready``, which APB
       forbids, and the interface gives no outcome for that transfer.
     - Survives, listed in the review document

The tile's five survivors are the gate mutants of tile_signoff_1:
``gate_force`` stuck at 0 (93 and 109), ``stage_enable[0]`` and
``stage_enable[1]`` stuck at 1 (96 and 100) and ``r2_valid`` stuck at 1 in
``stage_enable[2]`` (106). None changes a port value. Each is planted in a
copy of the RTL by ``make bench-gates-fault`` and caught there, but they
still survive sign-off's check.

.. list-table::
   :header-rows: 1

   * - Mutants, caught of drawn
     - Tile before
     - Tile after
     - Cluster before
     - Cluster after
   * - All modules (26 needed)
     - 30 of 30
     - 30 of 30
     - 29 of 30
     - 29 of 30
   * - Control logic (14 needed)
     - 15 of 20
     - 15 of 20
     - 18 of 20
     - 19 of 20

The tile's before figures are from commit 356e701
(``--out build/signoff-fn-tile-before``). Mutants proved equivalent are
replaced and not counted: one in the tile, five in the cluster, the same
before and after.

Shared declarations
-------------------

``duplicates`` listed 11 pairs between ``tb/`` and ``tests/`` on commit
356e701, three of them identical lines: the cluster's port declarations in
the cluster bench and the cluster and register smoke tests, and the tile's
instance in the tile bench and the tile smoke test. The other eight matched
in shape. The ports and the units under test are now the includes
``tb/vmul_top_dut.svh``, ``tb/vmul_tile_dut.svh``,
``tb/vmul_issue_ports.svh`` and ``tb/vmul_apb_ports.svh``, and the op
word's tile control fields the function ``op_tile_ctrl`` in
``vmul_ref_pkg``.

.. list-table::
   :header-rows: 1

   * - ``duplicates --most 200``
     - Before (356e701)
     - After (c09f5d5)
   * - Pairs in the whole tree
     - 71
     - 60
   * - Pairs between ``tb/`` and ``tests/``
     - 11 (3 identical, 8 by shape)
     - 4 (by shape)

The four left each pair a list of different variables that matches only in
its shape: the APB request type of the cluster bench with the handshake
nets of the register smoke test and with the reset check's port
declarations, the cluster bench's model variables with the same, and the
local buses of ``test_modes`` with the scoreboard smoke test's staging
nets. They share no declaration.

The smoke tests that now include the shared files passed on c09f5d5:
``tests/unit/run_tile_smoke.sh`` (8,732 checks) and
``tests/unit/top_smoke_run.py`` with its scoreboard, reduce, apb and
cluster tests (``3 passed, 0 failed`` and ``1 passed, 0 failed``).

Not checked
-----------

The gate-level runs of both benches (sign-off's ``gatesim``) were not run
here. Without ``+gate_check`` the new code judges no edge, and the netlists
see only the 8 ns phase of ``+test=core_reset`` as new stimulus. The gate
check is not part of CI, and sign-off's mutant check still counts the tile's
five gate survivors.
