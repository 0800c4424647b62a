xcheck_4: the reset check of release 1.2's changed top
======================================================

Release 1.2 adds STATUS bit 3 (``RESET_SEEN``) as one ``clk`` register
in ``u_status_sync``, built by metal from the spare flop
``spare_0_sdfhx1_0`` of cluster 0 (an ``SDFHx1`` with only a QN output)
and ten spare gates beside it. Every core reset sets it, and a STATUS read
whose returned reset flag is clear clears it. Its clear follows
``take_access``, ``request_write``, ``request_word`` and ``reset_flag``, so
it depends, as ``reset_flag`` does, on the handshake registers that have no
reset.

Cause
-----

The top's reset check probes the QN output of every spare flop, because an
untaken spare has its inputs on the cluster's ties and must be known from
the first clock. On the changed top that rule takes the new register as an
idle spare. Run by hand with release 1.1's probes on the changed final top,
the check failed on it alone, in every sample::

    xcheck: 39 registers, 37 clock gates (12 of them spare) and 12 spare flops probed in build/vmul_top/pnr/results/asap7/vmul_top/eco/6_final.v
    xcheck: vmul_top, unknown: spare_0_sdfhx1_0, first in cycle 0 high
    xcheck: vmul_top, 24320 samples, 256 unknown
    xcheck: vmul_top FAIL

The testbench's core reset ends at about 5.2 ns, and the first ``pclk``
edge, where ``presetn`` clears the request, comes at 8.3 ns. In between,
the clear term of ``reset_flag`` is unknown (xcheck_3), so the new
register's next state is ``1 & ~X`` and it holds itself unknown.

Fix
---

``tests/xcheck/probes.py`` takes the change's edit list
(``metal_edits.txt`` of the changed layout) with ``--edits``. It fails
unless every pin that the list names is on the list's net in the netlist,
so a released netlist given with the list is refused. A spare flop that
the list names is taken by the change, and is left out of the probes or,
with ``--probe-taken``, probed under the name that the list gives. No
flop name is written into the rules. The top's testbench takes
``+hold_rst_n``, which holds ``rst_n`` low until 6 ``clk`` cycles after
``presetn`` is released. The request from ``pclk`` is low from the first
``pclk`` edge under ``presetn`` and reaches ``ack`` three ``clk`` edges
later, through the two synchronizer flops and ``ack`` itself, so the hold
is twice the crossing. Without the plusarg the testbench runs as before.

``make vmul_top-eco-xcheck`` runs four simulations, and passes only if
all four pass. Its verdict names every run that failed.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Reset
     - Probed beyond the usual registers
   * - ``final``
     - changed final top over the final tile
     - ``rst_n`` for 3 cycles
     - none, ``spare_0_sdfhx1_0`` left out by the edit list
   * - ``final_held``
     - changed final top over the final tile
     - ``rst_n`` held until the request has crossed
     - ``u_status_sync.reset_flag``, ``spare_0_sdfhx1_0`` by the edit list
   * - ``synth``
     - patched RTL's synthesized top over the synthesized tile
     - ``rst_n`` for 3 cycles
     - none
   * - ``synth_held``
     - patched RTL's synthesized top over the synthesized tile
     - ``rst_n`` held until the request has crossed
     - ``u_status_sync.reset_flag``, ``u_status_sync.reset_seen``

The usual runs state what they leave out and why, once::

    xcheck: vmul_top, the usual runs leave out u_status_sync.reset_flag and the spare flops that the change takes, because their clear follows the request from pclk, which is unknown until presetn acts
    xcheck: vmul_top, the held runs keep rst_n low until that request has crossed and probe them
    xcheck: spare flops taken by .../eco/metal_edits.txt left out: spare_0_sdfhx1_0
    xcheck: spare flops taken by .../eco/metal_edits.txt probed: spare_0_sdfhx1_0

``make vmul_top-eco-xcheck-fault`` runs the held run's probes on the
changed final top after the usual 3-cycle reset, which ends before the
request has crossed, and must fail.

What was run
------------

Every target below was run in a checkout of 3f17d2a over a copy of release
1.1's build folder in which the changed top (``make vmul_top-eco``) and the
patched RTL's synthesis (``make vmul_top_eco-synth``) were already built.
The checkout's sources were newer than the build by file time, so make was
told with ``-o`` to take the built netlists, the top's final database, the
tile's final and placed DEF, the changed top's DEF and the patched RTL's
netlist as they were. No synthesis or layout step ran.

.. list-table::
   :header-rows: 1

   * - Target
     - Run
     - Registers (bits)
     - Clock gates (spare)
     - Spare flops
     - Taken flops
     - Samples
     - Unknown
     - Result
   * - ``vmul_top-eco-xcheck``
     - ``final``
     - 39
     - 37 (12)
     - 11
     - left out
     - 24,064
     - 0
     - PASS
   * -
     - ``final_held``
     - 40
     - 37 (12)
     - 11
     - 1
     - 24,576
     - 0
     - PASS
   * -
     - ``synth``
     - 39
     - 25 (0)
     - 0
     - none
     - 18,176
     - 0
     - PASS
   * -
     - ``synth_held``
     - 41
     - 25 (0)
     - 0
     - none
     - 18,688
     - 0
     - PASS
   * - ``vmul_top-eco-xcheck-fault``
     - ``fault``
     - 40
     - 37 (12)
     - 11
     - 1
     - 24,576
     - 512
     - FAIL, as it must

Each run samples its probes and the seven outputs in both phases of 128
``clk`` cycles. The four runs took 8 to 10 s in all and the fault target
2 to 3 s, probe lists included. The fault run failed on the two registers
that the usual runs leave out and on nothing else, each unknown in all 256
samples::

    xcheck: 40 registers, 37 clock gates (12 of them spare) and 11 spare flops probed in .../eco/6_final.v
    xcheck: spare flops taken by .../eco/metal_edits.txt probed: spare_0_sdfhx1_0
    xcheck: vmul_top, rst_n low for 3 cycles
    xcheck: vmul_top, presetn low for 1 pclk cycle
    xcheck: vmul_top, resets released, checking 128 clk cycles
    xcheck: vmul_top, unknown: u_status_sync.reset_flag, first in cycle 0 high
    xcheck: vmul_top, unknown: spare_0_sdfhx1_0, first in cycle 0 high
    xcheck: vmul_top, 24576 samples, 512 unknown
    xcheck: vmul_top FAIL
    xcheck: vmul_top FAIL in fault, 1 of 1 runs

The same short reset with the ``synth_held`` probes, run by hand on the
synthesized top, failed the same way, on ``u_status_sync.reset_flag`` and
``u_status_sync.reset_seen`` (18,688 samples, 512 unknown). With
``reset_flag`` added to the usual probes on the command line, the target
failed in the two usual runs and named them::

    xcheck: vmul_top FAIL in final synth, 2 of 4 runs

With the changed top's netlist replaced by the released one, the probe
script refused the edit list (``lacks 39 edits of .../metal_edits.txt,
first spare_0_sdfhx1_0/QN``), and with a missing list the probe step
failed too. Holding ``rst_n`` for 0 to 3 cycles after ``presetn`` instead
of 6, in copies of the testbench, the ``final_held`` run still passed,
because the core's reset synchronizer adds three ``clk`` edges after
``rst_n``. The hold of 6 cycles is therefore margin on this testbench.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - changed final top, usual reset
     - FAIL, ``spare_0_sdfhx1_0`` unknown in 256 of 24,320 samples
     - PASS, 0 of 24,064, the taken flop left out by the edit list
   * - changed final top, reset past the crossing
     - not run
     - PASS, 0 of 24,576, ``reset_flag`` and the taken flop probed
   * - patched RTL's synthesized top, both runs
     - not run
     - PASS, 0 of 18,176 and 0 of 18,688
   * - ``vmul_top-xcheck`` on the released layout
     - PASS on 3 netlists (18,176, 24,320, 24,320)
     - the same
   * - ``vmul_top-xcheck-fault``
     - FAIL, 2,560 of 18,176 unknown
     - the same
   * - ``vmul_top-xcheck-spare-fault``
     - FAIL, 384 of 24,320 unknown
     - the same

The release 1.1 targets printed the same ``xcheck:`` lines before and
after the change, and wrote the same probes. The tile's targets, which
share the probe script, printed the counts of xcheck_2 and xcheck_3:
``vmul_tile-xcheck`` PASS with 2,304 and 6,144 samples,
``vmul_tile-xcheck-fault`` FAIL with 17 unknown and
``vmul_tile-xcheck-spare-fault`` FAIL with 192 unknown.

Not checked
-----------

No four-state run makes a transfer, so neither clear of ``reset_flag`` or
``RESET_SEEN`` is reached, and ``request_access``, ``request_write`` and
``request_word`` stay unknown in every run. The held runs show both
registers known after a core reset that outlasts the crossing, and say
nothing of a shorter one. The fault target runs on the changed final top
only, and its exit status alone does not tell which probe failed. There
is no spare-cell fault run on the changed top, because
``tests/xcheck/open_spare.py`` opens ``spare_0_sdfhx1_0``'s data pin, which
the change has taken. The changed top has no placed netlist, so no placed
run exists. ``scan_out`` is still counted and not judged.
``vmul_top-eco-xcheck`` was not among the own checks of ``make signoff``
when these runs were made. It is from 15f0de8 on, and it passed in its
four runs in make_signoff_13 and make_signoff_14.
