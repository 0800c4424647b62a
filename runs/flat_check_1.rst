flat_check_1: flat timing made to fail on its figures
=====================================================

Flat timing across the hierarchy is one of the project's own checks, and
``make signoff`` counts it as passed when its target exits with 0. Until
17f9fc7, ``scripts/flat_timing.tcl`` wrote its worst slacks to the summary
and exited with 0 whatever they were. It exited with 1 only when an input
or its parasitics were missing or no staging-to-tile path was found, so a
negative flat slack passed ``make signoff``.

Fix
---

The script now writes its summary and then fails with one line for each
figure that misses, in the mode it times:

* worst setup slack at SS, or worst hold slack at SS or FF, below zero,
  over all paths or between registers alone,
* a staging-to-tile group (setup at SS, hold at SS and FF) with a failing
  path,
* a group with no path timed.

``make flat-timing-fault`` times the top flat on a fault copy of its
constraints, written into the build folder, that sources
``constraints/vmul_top.sdc`` and then raises ``clk``'s setup margin from
28 to 228 ps and its hold margin from 8 to 108 ps. The target passes only
when the check fails in both modes and names each of the 15 figures that
``FLAT_FAULT_NAMES`` lists: 9 in ``func`` and the 6 hold figures in
``shift``, whose 10 ns ``clk`` leaves setup met.
``vmul_top-eco-flat-timing-fault`` runs it on release 1.2's changed top and
is one of the own checks of ``make signoff``. ``FLAT_SCRIPT`` names the
script, so that the fault run can be given an older copy.

A first fault copy raised the margins by 100 and 60 ps. The staging-to-tile
paths then still met setup by 18.8 ps, since they have 118.8 ps, so the
margins were raised to 200 and 100 ps, which makes every listed group fail.

Before and after
----------------

These ran in the working build folder, whose release 1.1 and 1.2 top DEFs
from the flow have make_signoff_14's SHA-256 sums (``f8862738...``,
``fc2dd120...``)::

    make vmul_top-eco-flat-timing-fault FLAT_SCRIPT=<17f9fc7's scripts/flat_timing.tcl>
    make vmul_top-eco-flat-timing-fault
    make vmul_top-eco-flat-timing

.. list-table::
   :header-rows: 1

   * - Run
     - Script at 17f9fc7
     - Script now
   * - Fault copy, ``func``
     - exit 0, so the target failed (``func passed on the fault copy``)
     - exit 1, 9 failing figures named
   * - Fault copy, ``shift``
     - not run, since the target stops at ``func``
     - exit 1, 6 failing figures named
   * - Real constraints, both modes
     - exit 0
     - exit 0, ``PASS`` in each mode

The old script's summary on the fault copy in ``func``::

    func setup slow wns_ps -169.9 tns_ps -836845.2
    func hold slow wns_ps -73.9 tns_ps -1114255.1
    func hold fast wns_ps -91.2 tns_ps -3751071.6
    func stage_to_tile setup slow paths 1712 worst_ps -81.2 failing 21
    func stage_to_tile hold fast paths 1712 worst_ps -79.0 failing 1551

The new script on the same copy::

    flat_timing: FAIL, func setup slow wns_ps -169.9 ps is below 0
    flat_timing: FAIL, func hold fast register_to_register_wns_ps -91.2 ps is below 0
    flat_timing: FAIL, func stage_to_tile hold slow failing 424 of 1712 paths
    flat_timing: FAIL, shift hold fast wns_ps -91.2 ps is below 0
    flat_timing: FAIL, shift stage_to_tile hold fast failing 1551 of 1712 paths
    flat timing fault: PASS, both modes failed on the fault copy and named all 15 listed figures

With the real constraints the figures are those of make_signoff_14, setup
+30.1 ps at SS and hold +26.1 ps at SS and +8.8 ps at FF in both modes, and
the staging-to-tile paths meet hold by 21.0 ps at FF, so the check passes::

    flat_timing: PASS, func: every worst slack at or above 0 and no staging-to-tile path failing
    flat_timing: PASS, shift: every worst slack at or above 0 and no staging-to-tile path failing

make_signoff_15 ran both targets in ``make signoff`` from a clean checkout.

Not checked
-----------

The fault copy moves ``clk``'s margins only. ``pclk``'s paths and the
setup figures of ``shift`` are judged by the same lines of the script but
are not made to fail by it.
