eco_scan_1: chain checks of release 1.2's changed top
=====================================================

Release 1.2 adds STATUS bit 3 (``RESET_SEEN``) in metal only. Its register
is the spare flop ``spare_0_sdfhx1_0``, which the edit list splices into the
top's chain 0 between ``u_status_sync.return_data[15]`` and
``u_status_sync.return_data[16]``, all three on ``clknet_leaf_28_clk``. The
change writes the 1.2 chain record, in which chain 0 grows from 716 to 717
flops, and a list of every pin it rewires with its net after the change
(``metal_edits.txt``), which ends with the line
``scan spare_0_sdfhx1_0 after u_status_sync.return_data[15]$_DFFE_PP_``.

Release 1.1's chain trace and floorplan and scan check reject every spare
flop on a chain and every spare pin off its tie, so both failed on the
changed top::

    scan-trace: scan_in[0] clk.0: 717 flops traced, 717 recorded, 717 inversions, 1 enable gates, inverts, FAIL (1 spare flops on the chain, such as spare_0_sdfhx1_0)
    check_floorplan: top.scan: FAIL, 1 spare flops on a chain, such as spare_0_sdfhx1_0; 12 spare flops counted apart
    check_floorplan: top.spare_nets: FAIL, outputs not open (11): spare_0_aoi22x1_0/Y drives eco_reset_seen_next with spare_0_sdfhx1_0/D, ...; inputs off their ties (23): spare_0_aoi22x1_0/A1 on functional net net10541, ...

Fix
---

Both checks now take the change's edit list and accept on a chain exactly
the spare flops that its ``scan`` lines name, each only directly after the
flop that the line names. Any other spare flop on a chain still fails, as
does a listed spare on no chain, on two chains or in another place.

``tests/scan/trace_chains.py --edits`` applies this to the netlist trace.
Spares on a hardened block's chains are never accepted, and without the
option the trace prints as before.

``scripts/check_floorplan --top-metal-edits`` applies it to the DEF's
chains, and judges the spare cells that the list uses by the list. A new
item, ``top.metal_edits``, holds every listed pin (34 pins of 11 spare
cells and 5 pins of other cells) to exactly the net that the list names.
``top.spare_nets`` leaves the listed pins to that item and judges every
other spare pin as before, so that the unlisted pins of a used spare
(``spare_0_oai22x1_0/B2`` on its tie, ``spare_0_sdfhx1_0/CLK`` on the
``clk`` tree) are still held to the spare rules.

The change exists only in the routed database, so the scan item must follow
the chains on a routed top (``--top-scan-def``). The routed top's chains
pass its lock-up latches (132 ``DLLx1`` cells, none in the placed DEF),
which the check's chain follower did not pass. It now passes a latch from
D to Q. On release 1.1's final DEF the scan item then gives the same five
chains of 716, 717, 717, 717 and 59 cells as on its placed DEF.

What was run
------------

The targets below were run in one build folder, a copy of release 1.1's
build with the changed top made by ``make vmul_top-eco``::

    make THREADS=4 vmul_top-eco-scan-sim vmul_top-eco-scan-sim-fault
    make THREADS=4 check-floorplan-eco check-floorplan-eco-fault
    make THREADS=4 vmul_top-scan-sim vmul_top-scan-sim-fault vmul_tile-scan-sim vmul_tile-scan-sim-fault
    make THREADS=4 check-floorplan check-floorplan-fault check-floorplan-placed

Each target was called on its own. The copied folder's digests named its
old path, so the first calls wrote the top's copy of the tile views and
abstract and the tile's placed export again, and ran the change stage
again. The chain record and edit list came out as before. The last round
of calls started no synthesis or layout step, and each target took 3 to
16 s.

What each target reads
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Judges
   * - ``vmul_top-eco-scan-sim``
     - the changed top's final netlist (``eco/6_final.v``) over the tile's
       placed netlist, the 1.2 chain record, the tile's record and
       ``metal_edits.txt``
     - the trace of all 37 chains against the records, then the shift of
       every chain in the simulator with the traced lengths and polarities
   * - ``check-floorplan-eco``
     - the released placed DEFs of both levels, the tile's final DEF, the
       changed top's exported final DEF (``build/vmul_top/eco/vmul_top.def``)
       and ``metal_edits.txt``
     - the floorplan items of both levels on the placed DEFs, as
       ``check-floorplan`` does, because the change moves no cell; the top's
       ``scan``, ``tile_chains``, ``spares``, ``spare_nets`` and
       ``metal_edits`` on the changed final DEF; the tile's spare items on
       its final DEF

The pnr folder's ``eco/6_final.def`` gives the same verdicts as the export.

Results
-------

Chains of the top before and after the change, from the trace:

.. list-table::
   :header-rows: 1

   * - Chain
     - 1.1 flops
     - 1.1 inversions
     - 1.1 polarity
     - 1.2 flops
     - 1.2 inversions
     - 1.2 polarity
   * - 0 (``clk``)
     - 716
     - 716
     - keeps
     - 717
     - 717
     - inverts
   * - 1 to 3 (``clk``)
     - 717 each
     - 717 each
     - inverts
     - 717 each
     - 717 each
     - inverts
   * - 4 (``pclk``)
     - 59
     - 59
     - inverts
     - 59
     - 59
     - inverts
   * - 5 to 36 (tiles)
     - 892, 892, 892, 893 a lane
     - 928, 910, 920, 901 a lane
     - keeps, keeps, keeps, inverts
     - unchanged
     - unchanged
     - unchanged

The spare items before (``check-floorplan``, released final DEF) and after
(``check-floorplan-eco``):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``top.scan``
     - 716, 717, 717, 717, 59 cells, no spare on a chain
     - 717, 717, 717, 717, 59 cells, ``spare_0_sdfhx1_0`` after
       ``return_data[15]`` on ``scan_in[0]`` as listed
   * - ``top.spare_nets``
     - 348 inputs on ties, 168 outputs open, 24 clock pins on the tree
     - 325 inputs on ties, 157 outputs open, 24 clock pins on the tree,
       34 pins left to the list
   * - ``top.metal_edits``
     - not run
     - 39 listed pins on their listed nets

``make vmul_top-eco-scan-sim`` passed::

    scan-trace: spare_0_sdfhx1_0 right after the flop that .../eco/metal_edits.txt names
    scan-trace: 2926 of 2926 scan flops of vmul_top on its own chains, 12 spare flops counted apart, 1 of them spliced by the change
    scan-sim: vmul_top chain 0 clk.0: 717 flops, inverting, first out after 717 cycles, 758 bits compared, 0 wrong, 0 unknown, PASS
    scan-sim: vmul_top PASS, 37 chains shifted

``make check-floorplan-eco`` passed 29 items, the 28 of ``check-floorplan``
and ``top.metal_edits``::

    check_floorplan: top.scan: pass, 5 chains of [717, 717, 717, 717, 59] cells; 12 spare flops counted apart, spare_0_sdfhx1_0 after u_status_sync.return_data[15]$_DFFE_PP_ on scan_in[0] as listed
    check_floorplan: top.metal_edits: pass, 34 pins of 11 spare cells and 5 pins of other cells on the nets that .../eco/metal_edits.txt names

The change stage reports the hold of both rewired SI pins at FF in
``shift`` as 27.5 ps (``spare_0_sdfhx1_0/SI``) and 31.0 ps
(``return_data[16]/SI``). These checks do not judge timing.

Fault runs
----------

``make check-floorplan-eco-fault`` writes a copy of the changed final DEF
with ``spare_0_aoi22x1_0/A1`` moved from its listed net ``net10541`` back
to ``spare_0_lo``, a place that the spare rules alone would accept, and
with the unused ``spare_10_sdfhx1_0`` spliced into a chain between the two
chain flops nearest it, its SE on their enable net. The check failed
(exit 1) on the three items and named every planted pin::

    check_floorplan: top.scan: FAIL, 1 spare flops on a chain that the change does not list: spare_10_sdfhx1_0; 12 spare flops counted apart
    check_floorplan: top.spare_nets: FAIL, outputs not open (1): spare_10_sdfhx1_0/QN drives fault_spare_link with u_reduce.reduce_lanes[472]$_DFF_P_/SI; inputs off their ties (2): spare_10_sdfhx1_0/SE on functional net net9676, spare_10_sdfhx1_0/SI on functional net _01177_
    check_floorplan: top.metal_edits: FAIL, spare pins off the list (1): spare_0_aoi22x1_0/A1 on spare_0_lo, listed on net10541
    eco-fault: PASS, the check failed (exit 1) and named spare_0_aoi22x1_0/A1 in top.metal_edits, spare_10_sdfhx1_0 in top.scan, spare_10_sdfhx1_0/SI in top.spare_nets

``make vmul_top-eco-scan-sim-fault`` writes a copy of the changed final
netlist in which the listed spare leaves its place for the link after
flop 600 of chain 0, and ``spare_3_sdfhx1_0`` is spliced into chain 1
after flop 358. The check failed and the trace named both spares::

    scan-trace: scan_in[0] clk.0: 717 flops traced, 717 recorded, 717 inversions, 1 enable gates, inverts, FAIL (flop 124 is u_status_sync.return_data[16]$_DFFE_PP_, recorded spare_0_sdfhx1_0; spliced spare spare_0_sdfhx1_0 follows u_stage.stage_a[29]$_DFF_P_, listed after u_status_sync.return_data[15]$_DFFE_PP_)
    scan-trace: scan_in[1] clk.1: 718 flops traced, 717 recorded, 718 inversions, 1 enable gates, keeps polarity, FAIL (flop 359 is spare_3_sdfhx1_0, recorded u_writeback.wb_data[47]$_SDFF_PP0_; 1 spare flops on the chain that the change does not list: spare_3_sdfhx1_0; 718 flops traced, 717 recorded)
    scan-sim: vmul_top chain 1 clk.1: 717 flops, non-inverting, first out after 718 cycles, 758 bits compared, 719 wrong, 1 unknown, FAIL (data out after 718 cycles)
    scan-sim: vmul_top fault run PASS, the check failed (exit 2) and its trace named spare_0_sdfhx1_0 spare_3_sdfhx1_0

Note that the shift passed chain 0 with the spare moved, because the chain
keeps its length and polarity. Only the trace catches a spliced spare out
of place.

Release 1.1 targets
-------------------

Every release 1.1 target was run again with the changed scripts on the
released layout:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``vmul_top-scan-sim``
     - PASS, the same trace and shift lines as before the change
   * - ``vmul_top-scan-sim-fault``
     - FAIL as it must, on chains 0, 9 and 13
   * - ``vmul_tile-scan-sim``
     - PASS
   * - ``vmul_tile-scan-sim-fault``
     - FAIL as it must, on chains 1 and 2
   * - ``check-floorplan``
     - 28 passed, 0 failed, every line as before
   * - ``check-floorplan-placed``
     - 28 passed, 0 failed
   * - ``check-floorplan-fault``
     - PASS, the check failed and named ``spare_0_bufx2_0/Y`` and
       ``spare_0_bufx4f_0/A``

Open items
----------

- The floorplan check's scan item follows the chains but does not compare
  them with the chain record. The trace does.
- ``top.metal_edits`` holds the listed pins to their nets, and
  ``top.spare_nets`` holds every other spare pin. A pin of a functional
  cell that the list does not name could still join a listed net
  unnoticed. Equivalence in sign-off covers that case.
- The trace does not look at the spliced flop's SE and CLK pins. The shift
  simulation covers them in zero delay, and their timing is the change
  stage's report.
- The fault targets name their spares and chain places in the make rules.
  A new edit list needs new names there.
- The top's chains are traced over the tile's placed netlist, as in
  release 1.1.
- ``make signoff`` did not run the new targets when these runs were made.
  It runs ``vmul_top-eco-scan-sim``, its fault target,
  ``check-floorplan-eco`` and its fault target from 15f0de8 on, and all
  four passed in make_signoff_13 and make_signoff_14.
