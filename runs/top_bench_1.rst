top_bench_1: the cluster testbench, its coverage and mutants under sign-off
===========================================================================

On a clean clone of commit 06f50ff, ``make function-vmul_top`` ran
``signoff run signoff/vmul_top.toml --only lock,design,bench,mutants``
(lock found no locked limits beside that clone), and
``signoff run signoff/vmul_top.toml --only coverage`` followed::

  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        14 of 14 items passed, 152 s
  PASS  mutants      3 of 3 items passed, 228 s
  figures: bench_lane_ops_per_cycle=8 bench_dependent_acc_per_cycle=1 bench_madd_latency_cycles=9
  PASS  coverage     3 of 3 items passed, 257 s

All ten runs passed: ``workload``, ``modes``, ``bypass``, ``apb``,
``core_reset``, ``reset_pulse``, ``apb_reset``, ``replay``, and ``random``
with seeds 1 and 2, in 13.4 s of simulation. The benches reach 100% of
the RTL's lines and branches, and ``uncovered.txt`` is empty.

Mutants were drawn over the top's own modules, with the hardened tile
kept unmutated because its own sign-off draws and catches its mutants.
29 of 30 were caught over all modules (26 needed) and 18 of 20 in control
logic (14 needed). The three survivors change nothing that a legal test
at the specified clocks can see:

* ``err_count[22]`` stuck at 0 needs over four million errors in one run.
* The held ``apb_pslverr`` of the STATUS read during a core reset
  (``vmul_apb_regs.sv`` line 130) differs only if the master drops
  ``apb_psel`` while ``apb_pready`` is high, which APB forbids.
* ``raise_access`` inverted (``vmul_apb_regs.sv`` line 205) changes only
  when the request is raised, by less than one ``pclk`` cycle, and the
  core domain samples it within about 3 ns.

They are not answered by a test, and stand here as known survivors.
top_bench_2 answers the one at line 205 with a run at a slower core clock.
