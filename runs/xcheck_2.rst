xcheck_2: the reset check on spare cells off their ties
=======================================================

The tile's four-state reset check probes the outputs of every clock gate
and every spare flop of the final netlist, so that a spare cell whose
inputs are not on their ties shows as unknown after reset. To see that the
probes catch it, ``make vmul_tile-xcheck-spare-fault`` was run in the
checkout of make_signoff_9 (commit f2f7585) after that run. It copies the
final tile netlist with ``tests/xcheck/open_spare.py``, which leaves
``spare_0_icgx1_0/ENA`` and ``spare_0_sdfhx1_0/D`` unconnected, writes the
probes from the copy and runs the check on it::

    xcheck: spare_0_icgx1_0/ENA and spare_0_sdfhx1_0/D left open in build/checks/vmul_tile/xcheck_spare_fault/vmul_tile.v
    xcheck: 6 registers, 26 clock gates (15 of them spare) and 15 spare flops probed in build/checks/vmul_tile/xcheck_spare_fault/vmul_tile.v
    xcheck: vmul_tile, rst_n low for 1 cycle
    xcheck: vmul_tile, reset released, checking 64 cycles
    xcheck: vmul_tile, unknown: spare_0_icgx1_0, first in cycle 0 high
    xcheck: vmul_tile, unknown: spare_0_sdfhx1_0, first in cycle 0 high
    xcheck: vmul_tile, 6144 samples, 192 unknown
    xcheck: vmul_tile FAIL
    xcheck: vmul_tile FAIL, 1 of 1 netlists

The check failed on both planted cells and on nothing else, and the same
final netlist unchanged passed with 6,144 samples and none unknown in
make_signoff_9. The top's reset check judges only the top's outputs and
probes no clock gate, so it has no such fault run.
