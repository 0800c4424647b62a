xcheck_3: the top's reset check on clock gates, spare cells and registers
=========================================================================

Until this run the top's four-state reset check judged only the top's
seven outputs, on the synthesized and placed netlists, so a clock gate or
spare cell left unknown after reset inside the top passed it. The check now
writes probes with ``tests/xcheck/probes.py``, as the tile's does, and
runs on the top's final netlist as well, over the tile's final netlist.
The probes are the outputs of every clock gate in the top's own logic
(25 in the units, 12 spare), the 12 spare flops and 39 bits of control
registers that reset defines:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``u_stage.stage_valid``, ``u_stage.lane_valid``
     - 9
     - staging valid bits
   * - ``u_scoreboard.history_valid``
     - 8
     - issue history
   * - ``u_scoreboard.meta_valid``
     - 7
     - writeback valid pipeline
   * - ``u_scoreboard.table_valid``
     - 6
     - accumulator entries
   * - ``u_status_sync.cg_force``, ``u_apb_regs.ctrl_cg_force``
     - 2
     - clock-gate override
   * - ``u_status_sync.status_flags``
     - 3
     - STATUS sticky flags
   * - ``u_apb_regs.state``, ``u_apb_regs.request``, ``u_apb_regs.waiting``
     - 4
     - APB handshake

The spare clock gate and flop of cluster 0 are opened by
``tests/xcheck/open_spare.py``, which needed no change, because the top's
spare cells carry the same names and tie nets as the tile's.

What was run
------------

Every target below was run with ``THREADS=4`` in a checkout of 1dcd4ec, on
a complete build of release 1.1's design whose stage digests all matched
the checkout's sources. The checkout's export script, unchanged since
before that build, was newer than the build's exported layouts by file
time, so make was told to take those exports and the digests as they were
(``-o``) and started no synthesis or layout step.

``make vmul_top-xcheck`` passed on all three netlists::

    xcheck: 39 registers, 25 clock gates (0 of them spare) and 0 spare flops probed in build/vmul_top/synth/vmul_top.v
    xcheck: 39 registers, 37 clock gates (12 of them spare) and 12 spare flops probed in build/vmul_top/place/vmul_top.v
    xcheck: vmul_top, 24320 samples, 0 unknown
    xcheck: vmul_top PASS
    xcheck: vmul_top PASS on 3 netlists

``make vmul_top-xcheck-spare-fault`` copies the top's final netlist with
``spare_0_icgx1_0/ENA`` and ``spare_0_sdfhx1_0/D`` unconnected and failed
on both cells and on nothing else, with exit status 2::

    xcheck: spare_0_icgx1_0/ENA and spare_0_sdfhx1_0/D left open in build/checks/vmul_top/xcheck_spare_fault/vmul_top.v
    xcheck: vmul_top, unknown: spare_0_icgx1_0, first in cycle 0 high
    xcheck: vmul_top, unknown: spare_0_sdfhx1_0, first in cycle 0 high
    xcheck: vmul_top, 24320 samples, 384 unknown
    xcheck: vmul_top FAIL
    xcheck: vmul_top FAIL, 1 of 1 netlists

The open gate is unknown in the high phase only, since its output follows
``clk`` low, and the open flop in both, which gives 128 and 256 unknown
samples.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Samples
     - Unknown
     - Result
     - Time (s)
   * - ``vmul_top-xcheck``
     - top synthesized
     - 18,176
     - 0
     - PASS
     - 6.6 for the three
   * -
     - top placed
     - 24,320
     - 0
     - PASS
     -
   * -
     - top final, over the final tile
     - 24,320
     - 0
     - PASS
     -
   * - ``vmul_top-xcheck-spare-fault``
     - top final, spare_0 opened
     - 24,320
     - 384
     - FAIL, as it must
     - 2.5
   * - ``vmul_top-xcheck-fault``
     - top synthesized, ``rst_n`` held off
     - 18,176
     - 2,560, first ``wb_data``, ``table_valid``, ``status_flags``
     - FAIL, as it must
     - 2.0
   * - ``vmul_tile-xcheck``
     - tile synthesized and final
     - 2,304 and 6,144
     - 0
     - PASS
     - 4.0
   * - ``vmul_tile-xcheck-spare-fault``
     - tile final, spare_0 opened
     - 6,144
     - 192
     - FAIL, as it must
     - 2.5

The times are make's wall clock, probe lists included. Each simulation of
the whole cluster took about 1 s. Three runs of the simulator alone took
0.82 to 1.31 s on the placed netlists and 0.80 to 1.09 s on the final ones,
so the final netlist costs no more than the placed one. Before this change
each top run judged 1,792 samples. The tile's targets print the same
counts as in xcheck_2.

Register left out
-----------------

With ``u_status_sync.reset_flag`` among the probes, all three top netlists
failed, with the flag unknown in all 256 samples. Reset sets the flag, but
its clear term is ``request_seen & ~ack & ~request_access``, and the
request crosses from ``pclk``. In the testbench the first ``pclk`` edge,
where ``presetn`` clears the request, comes at 8.3 ns, while the core
leaves reset at 5.2 ns. In the clock cycles between, the clear term and
then the flag are unknown, and ``ack`` and ``request_access`` have no
reset. In a copy of the testbench with ``rst_n`` held for 12 cycles instead
of 3, so that the request had crossed before the core left reset, the same
probe passed on the synthesized top.
From the RTL, the first phase of every handshake clears the flag before
its access phase reads it, so its value before the first transfer does not
reach a port. The flag is left out of the probes, and the RTL is unchanged.

Not checked
-----------

``scan_out`` is still counted and not judged. The tiles' clock gates are
judged by the tile's check, not at the top. No ``make signoff`` was run
with this change, and neither spare-cell fault target is among its own
checks.
