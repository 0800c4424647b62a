tile_equiv_1: equivalence without an answer at RTL 4ea5838
==========================================================

The CI subset ran from a clean build folder at RTL 4ea5838, which
registers only the tree columns that a row can reach, in generate blocks
(``g_r3_row[r].g_r3_column[c].g_low.held``). Placement, the stage checks
and the early sign-off passed; the equivalence check of the placed
netlist against the RTL ended without an answer (exit 2). It found no
partner for 383 registers of the netlist, all tree registers that the
netlist had named after the bus that they drive (``r3_tree_high[128]``),
and compared nothing behind them. The excerpt is in
``tools/logs/tile_equiv_1.txt``.

The same job in the settled mode, and the synthesized netlist before any
layout step, gave the same answer, so the layout was not the cause. At
RTL b817d3c (six entries) the netlist keeps the generate names of these
registers and the check proves the placed netlist in 13 s. Why the names
differed between the two RTL versions was not found.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL 4ea5838
     - RTL b817d3c
   * - Verdict
     - no answer (exit 2)
     - equivalent
   * - Registers without a partner
     - 383
     - 0

Unchecked: a reset-based job (reset held for three cycles) was started
on the failing netlist and stopped after ten minutes, when the RTL had
moved on.
