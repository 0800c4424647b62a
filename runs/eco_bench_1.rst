eco_bench_1: release 1.2's testbench, model and mutants of the changed top
==========================================================================

Release 1.2 adds STATUS bit 3 ``RESET_SEEN`` and reads ID as 0x564D0206.
The RTL, testbench and model stay at release 1.1 in the tree, and
``make eco-sources`` writes the patched copies to ``build/eco``. This run
judged the patched testbench on the patched RTL, its coverage and mutants,
the patched model's own tests, and the testbench on faulty RTL, including
release 1.1's.

What was run
------------

These ran with four sign-off jobs on the sources of 9385390::

    make function-vmul_top-eco
    signoff run signoff/vmul_top_eco.toml --only lock,design,mutants -j 4 --seed 2 --out build/signoff-ci/vmul_top-eco-mutants-seed2
    signoff run signoff/vmul_top_eco.toml --only lock,design,mutants -j 4 --seed 3 --out build/signoff-ci/vmul_top-eco-mutants-seed3
    make eco-bench-faults

The sweep was then made to name the offset of a failing read, a change of
its messages alone, and these ran with it::

    python3 tests/eco/bench_fault.py --eco build/eco --jobs 4 --out build/eco-faults --fault clear_beats_reset
    make ci-vmul_top-eco model-test-eco model-test

For comparison, release 1.1's configuration was run on the same checkout
into ``build/signoff-ci/vmul_top-base-bench`` (bench),
``build/signoff-ci/vmul_top-function`` (bench, coverage and mutants) and
``build/signoff-ci/vmul_top-mutants-seed2``.

Testbench
---------

All ten runs passed on the patched RTL in both runs, ``vmul_top-eco-function``
and ``vmul_top-eco-bench`` (the CI target, 68 s for its bench). The first
printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        14 of 14 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  mutants      3 of 3 items passed, 215 s

The bench follows ``RESET_SEEN`` through every STATUS read. Where a core
reset falls inside a read that returns the bit set, the bench cannot tell
whether the reset came before the clear edge or after the access edge, so it
takes the next read without a reset as the truth. The directed checks are:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - First STATUS reads after power-up return 0x8, then 0x0
     - ``+test=apb``, and the first exact STATUS reads of ``bypass`` and
       ``apb_reset``
   * - Resets of 1, 4 and 40 cycles between two reads, with OP_COUNT,
       ERR_COUNT, ID and CTRL read first and a STATUS write of 0x8 or 0xF
       before the read that returns the bit
     - ``+test=core_reset``
   * - A STATUS write with bit 3 set while the bit is clear
     - ``+test=core_reset``, ``+test=apb`` and the random runs
   * - A STATUS read answered in reset reads 0x100 exactly
     - ``+test=core_reset``
   * - One-cycle resets moved a clk cycle at a time across a STATUS read
     - ``+test=reset_pulse``

For the sweep, ``clk`` runs at 1.0 ns, a tenth of ``pclk``, so every read
starts at the same phase. After each read the next one must return the bit
that the reset left. The run printed::

    reset sweep: offsets 14 to 82: BBBEBEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEAAAA
    reset sweep: 4 before the clear edge (B), 61 with pslverr (E), 4 at or after the access edge (A), first A at 79

Offset 78 puts the reset on the edge before the access edge, and 79 on the
access edge itself, where the reset must win. The fault run below with the
clear winning fails at offset 79 alone::

    reset sweep: the mismatch above is the read after the reset at offset 79

The E at offset 17, between two Bs, is a pulse that the ``pclk`` side's
synchronizer caught before the clear handshake began.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``vmul_top-function``)
     - Release 1.2 (``vmul_top-eco-function``)
   * - Simulation of the ten runs
     - 5.2 s
     - 6.4 s (6.9 s in ``vmul_top-eco-bench``)
   * - Lines
     - 489 of 489
     - 494 of 494
   * - Branches
     - 160 of 160
     - 163 of 163
   * - Mutants, all modules (26 needed)
     - 29 of 30, 2 equivalent
     - 29 of 30, 2 equivalent
   * - Mutants, control logic (14 needed)
     - 19 of 20, 3 equivalent
     - 19 of 20, 3 equivalent

The two survivors are release 1.1's: ``err_count[22]`` stuck at 0 (survivor
30, ``vmul_status_sync.sv`` line 109 of the patched copy), which needs 2^22
errors after a reset, and the held ``apb_pslverr`` of a STATUS read during a
core reset stuck at 0 (survivor 104, ``vmul_apb_regs.sv`` line 132, line 130
before the patch added two lines above it), which only a master that leaves
an access early reaches.

The default draw put one mutant in the new logic, ``!reset_flag`` inverted
in ``take_status_read`` (96), caught by ``+test=modes``. Seed 3 drew
another, the value after ``reset_seen <= 1'b0`` stuck at 0 (99), also
caught. No draw put a mutant on ID's revision bits, so the fault run below
flips bit 8 by hand.

Seeds 2 and 3 passed the bars (28 of 30 and 17 of 20; 28 of 30 and 16 of
20) and left survivors in release 1.1's logic alone:

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Why no run sees it
   * - 2: 16, ``finish`` stuck at 1 in the CTRL write
     - CTRL is then written at the setup edge, a ``pclk`` cycle early; the
       bench never drives ``apb_pwrite`` while idle, and the clock gates
       follow the change only in ``make bench-gates``
   * - 2: 21, ``op_count`` bit 18 stuck at 0
     - needs 2^18 operations after a reset
   * - 2: 91, 3: 97, one term of ``issue_ready`` stuck at 1
     - an issue that the mutant accepts in the first cycles after a short
       reset is discarded by the same reset three edges later
   * - 2: 95, 104, 3: 10, 92, 100, the override ``cg_force`` or its
       synchronizer inverted or stuck
     - changes only which clock gates open, which sign-off's runs do not
       judge (``+gate_check`` is in ``make bench-gates`` only)
   * - 3: 6, a clock gate's ``scan_en`` stuck at 1
     - opens one gate, as above
   * - 3: 94, ``!ack_seen`` stuck at 0 in ``raise_clear``
     - not analysed; the term lies in release 1.1's handshake, which the
       patch does not touch

Release 1.1's configuration with ``--seed 2`` (``vmul_top-mutants-seed2``)
drew the same 53 mutants with the same verdicts, survivors included. Seed 3
was not run on release 1.1.

Faults
------

``make eco-bench-faults`` ran the patched testbench on five faulty copies
and passed, because every fault was caught::

    bench-fault: release_1_1 caught by run/test=apb: MISMATCH at 178.217 ns:  read 0x008 (data 00000000, pslverr 0, 10 waits): expected RESET_SEEN 1
    bench-fault: release_1_1, kind of mismatch: MISMATCH at 318.217 ns:  read 0x000 (data 564d0106, pslverr 0, 0 waits): expected read data 564d0206
    bench-fault: revision_bit_8 caught by run/test=apb: MISMATCH at 318.217 ns:  read 0x000 (data 564d0306, pslverr 0, 0 waits): expected read data 564d0206
    bench-fault: clear_beats_reset caught by run/test=reset_pulse: MISMATCH at 22678.217 ns:  read 0x008 (data 00000000, pslverr 0, 10 waits): expected RESET_SEEN 1
    bench-fault: error_clears caught by run/test=reset_pulse: MISMATCH at 1298.217 ns:  read 0x008 (data 00000007, pslverr 0, 10 waits): expected RESET_SEEN 1
    bench-fault: write_clears caught by run/test=core_reset: MISMATCH at 868.217 ns:  read 0x008 (data 00000000, pslverr 0, 10 waits): expected RESET_SEEN 1
    bench-fault: 5 of 5 faults caught

Release 1.1's RTL failed eight of the ten runs (all but ``workload`` and
``replay``, which read no register) on ``RESET_SEEN``, and ``apb`` and
``core_reset`` also on ID. ``clear_beats_reset`` failed only the sweep, at
the read after offset 79, and ``error_clears`` both the sweep and the
pslverr cases of ``reset_pulse`` and a read in ``+test=random +seed=1``.

Model
-----

``make model-test-eco`` passed (``35 passed``): the patched model's known
answers for each case above, a fault for each that its check catches,
release 1.1's 19 known answers, which the patched model still meets, and
the patched generator writing release 1.1's three replay files byte for
byte. ``make model-test`` passed on release 1.1's model (``45 passed``).

Not checked
-----------

- Gate-level runs (sign-off's ``gatesim``) of the patched bench were not
  run, because release 1.2's synthesized netlist and changed layout were
  not built here.
- ``make bench-gates`` and the four-state simulator were not run on the
  patched bench.
- The sweep runs only at a ``clk`` of 1.0 ns and one phase. At 943 ps the
  access edge is reached by the random and ``reset_pulse`` runs only by
  chance.
- ``make ci`` was not timed with the new targets. The bench of
  ``ci-vmul_top-eco`` took 68 s alone, and 171 s in
  ``vmul_top-eco-function`` while other jobs shared the machine.
  ``model-test-eco`` takes under a second.
