tile_cts_1: the first clock tree, and the budgets behind it
===========================================================

The netlist and placement of tile_place_10 went through the stock clock
tree step twice, in a scratch build folder, to see whether the later
stages run. The tree reached all 3,568 registers with 240.0 to 250.2 ps
of latency and 10.2 ps of skew, at SS.

Cause
-----

With the stock step the constraints kept their ideal-clock form, in which
port budgets count from the clock's source. Every port path then carried
the whole tree latency: the repair started at -198.4 ps on ``out_res`` and
ended at -71.1 ps (TNS -5188.5 ps), and hold repair put 1,837 buffers on
the scan inputs, whose first miss was -271.6 ps.

Fix
---

The clock tree step now skips its own repair, and a hook
(``flow/scripts/post_cts.tcl``) reads the constraints again with the tree
built, so that the budgets count from the mean arrival at the registers,
then repairs setup and hold. The second run ended at WNS -18.4 ps, from
``cg_force`` to the enable of a stage clock gate, with hold met by
12.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - stock step
     - constraints read again
   * - Setup WNS
     - -71.1 ps
     - -18.4 ps
   * - Setup TNS
     - -5188.5 ps
     - -44.2 ps
   * - Hold WNS
     - met after repair
     - 12.6 ps
   * - Hold buffers
     - 1837
     - 372

Open: hold was repaired at SS alone; the fast corner and ``cg_force``'s
path to the stage gates are for the clock tree stage.
